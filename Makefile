DESIGN_TOP = bowsprit
PYTHON    ?= python3

# BUILD
# One level: the RTL and scripts of this checkout, built in build/flow.
SOURCE =
BUILD  = build/flow
CHECKS = build/checks
CONFIG = signoff/$(DESIGN_TOP).toml
FINAL_STAGE = eco
INSERTION_STAGE = 12_finish
# Every memory's enables are held off while the scan chains shift.
MACRO_SHIFT_HOLD = 1
export MACRO_SHIFT_HOLD
SCAN_OPTIONS = --macro-hold
SYNTH_DIR = $(BUILD)/synth
STAGE_DIR = $(BUILD)/stages
# Sign-off's folder of the level, whose parasitics the routed reports read.
SIGNOFF_OUT = $(patsubst %/flow,%,$(BUILD))/signoff/full

.DEFAULT_GOAL := all

include flow/settings.mk
include tools/tools.mk

# Sources in the order of the RTL's own file list, top first.
CORE_FILES ?= $(addprefix $(SOURCE),$(filter-out rtl/bowsprit.sv,$(shell sed -e 's/\#.*//' $(SOURCE)rtl/files.f)))
RTL_FILES = $(SOURCE)rtl/bowsprit.sv $(CORE_FILES)

FLOW_SETTINGS = DESIGN_TOP THREADS SYNTH_DIR STAGE_DIR RTL_FILES \
  TECH_LEF CELL_LEF PAD_LEF MACRO_LEF MACRO_NAMES SLOW_LIBS FAST_LIBS RC_SETUP \
  DONT_USE_CELLS CLOCK_GATE_CELL TIE_HIGH_CELL TIE_LOW_CELL \
  CORE_UTILIZATION CELL_AREA_GROWTH CORE_SIDE SITE PAD_RING_GAP IO_BONDPAD_SIZE IO_SEALRING_SPACE \
  PADS_NORTH PADS_WEST PADS_EAST PADS_SOUTH IO_FILLERS \
  MACRO_HALO MACRO_PAIR_GAP MACRO_CENTRE_GAP \
  MACRO_SUPPLY_PINS GRID_STRAP_WIDTH GRID_TM1_PITCH GRID_TM2_PITCH MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_TM1_WIDTH \
  MACRO_TM1_PITCH SCAN_CHAINS SCAN_EXCLUDE SYNC_FIRST_STAGE LOCKUP_CELL PLACE_DENSITY PLACE_SEED \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER FUNC_SDC SYNTH_SDC
export $(FLOW_SETTINGS)
FUNC_SDC  = constraints/func.sdc
SYNTH_SDC = constraints/func.sdc

.PHONY: all synth floorplan place flow-ci early equiv timing capture picture check-floorplan check-floorplan-bad clean
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# Each step depends on a stamp that holds the checksums of its inputs and the
# tool versions. A stamp is rewritten only when that content changes, so a
# fresh checkout with new file dates rebuilds nothing that is still valid.
FORCE:

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); sha256sum $(STAMP_INPUTS_$(notdir $*)); env | grep -E '^($(subst $(space),|,$(strip $(STAMP_SETTINGS_$(notdir $*)))))=' | sort; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $*)"; fi

empty :=
space := $(empty) $(empty)

# SYNTHESIS
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
STAMP_SETTINGS_synth = RTL_FILES TECH_LEF CELL_LEF PAD_LEF MACRO_LEF SLOW_LIBS DONT_USE_CELLS \
  CLOCK_GATE_CELL TIE_HIGH_CELL TIE_LOW_CELL SYNTH_SDC
STAMP_INPUTS_synth = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk

synth: $(NETLIST)

$(NETLIST): $(BUILD)/synth/synth.stamp
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'SEQ-011|FLOW-040' $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
# Every stage reads the database of the one before and writes its own.
STAGES = 1_floorplan 2_pads 3_macros 4_grid 5_scan 6_global 7_stitch 8_detail
STAGE_COMMON = flow/common.tcl flow/constraints.tcl $(FUNC_SDC) tools/tools.mk

KIT_SETTINGS = TECH_LEF CELL_LEF PAD_LEF MACRO_LEF SLOW_LIBS RC_SETUP FUNC_SDC THREADS
STAMP_SETTINGS_1_floorplan = $(KIT_SETTINGS) CORE_UTILIZATION CELL_AREA_GROWTH CORE_SIDE SITE PAD_RING_GAP \
  IO_BONDPAD_SIZE IO_SEALRING_SPACE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
STAMP_SETTINGS_2_pads      = $(KIT_SETTINGS) PADS_NORTH PADS_WEST PADS_EAST PADS_SOUTH IO_FILLERS \
  IO_BONDPAD_SIZE IO_SEALRING_SPACE
STAMP_SETTINGS_3_macros    = $(KIT_SETTINGS) MACRO_HALO MACRO_PAIR_GAP MACRO_CENTRE_GAP
STAMP_SETTINGS_4_grid      = $(KIT_SETTINGS) MACRO_SUPPLY_PINS GRID_STRAP_WIDTH GRID_TM1_PITCH GRID_TM2_PITCH MACRO_M5_WIDTH MACRO_M5_PITCH \
  MACRO_TM1_WIDTH MACRO_TM1_PITCH
STAMP_SETTINGS_5_scan      = $(KIT_SETTINGS) SCAN_EXCLUDE SYNC_FIRST_STAGE
STAMP_SETTINGS_6_global    = $(KIT_SETTINGS) DONT_USE_CELLS PLACE_DENSITY PLACE_SEED
STAMP_SETTINGS_7_stitch    = $(KIT_SETTINGS) SCAN_CHAINS SYNC_FIRST_STAGE LOCKUP_CELL
STAMP_SETTINGS_8_detail    = $(KIT_SETTINGS) DONT_USE_CELLS

PREVIOUS_1_floorplan = $(NETLIST)
PREVIOUS_2_pads      = $(STAGE_DIR)/1_floorplan.odb
PREVIOUS_3_macros    = $(STAGE_DIR)/2_pads.odb
PREVIOUS_4_grid      = $(STAGE_DIR)/3_macros.odb
PREVIOUS_5_scan      = $(STAGE_DIR)/4_grid.odb
PREVIOUS_6_global    = $(STAGE_DIR)/5_scan.odb
PREVIOUS_7_stitch    = $(STAGE_DIR)/6_global.odb
PREVIOUS_8_detail    = $(STAGE_DIR)/7_stitch.odb

define stage_rule
STAMP_INPUTS_$(1) = flow/$(2).tcl $(STAGE_COMMON) $(if $(filter scan stitch,$(2)),flow/scan_common.tcl)
$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/$(1).stamp $(PREVIOUS_$(1))
	$(PNR_RUN) -log $(STAGE_DIR)/$(1).log flow/$(2).tcl > /dev/null 2>&1 || \
	  (grep -E 'STAGE FAIL|Error|ERROR' $(STAGE_DIR)/$(1).log | head -20; tail -5 $(STAGE_DIR)/$(1).log; exit 1)
	@grep -E '^$(2):' $(STAGE_DIR)/$(1).log || true
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage),$(word 2,$(subst _, ,$(stage))))))

# CHECKS AND PICTURE
# CI checks the placed layout of this checkout; make signoff the final one.
FLOORPLAN_DEF ?= $(STAGE_DIR)/8_detail.def
check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_DEF)

$(STAGE_DIR)/8_detail.def: $(STAGE_DIR)/8_detail.odb

# The checker must fail on the bad case kept under tests.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@! $(PYTHON) flow/check_floorplan.py tests/cases/floorplan_bad/bowsprit.def > $(BUILD)/floorplan_bad.log
	@grep -E 'orientation|halo|floorplan check' $(BUILD)/floorplan_bad.log

flow-ci: check-floorplan check-floorplan-bad equiv early flow-ci-bad

# BAD CASES
# Each case runs the stages up to the one that must stop it, in a folder of
# its own, and passes only if that stage fails with the expected message.
BAD_DIR = $(BUILD)/bad
BAD_CASES = unmatched_port missing_output_delay macro_overlap macro_halo unconnected_supply
.PHONY: flow-ci-bad bad-equiv $(foreach case,$(BAD_CASES),bad-$(case))

BAD_STAGE_unmatched_port         = 1_floorplan
BAD_SETTINGS_unmatched_port      = FUNC_SDC=tests/cases/flow_bad/unmatched_port.sdc
BAD_MESSAGE_unmatched_port       = constraint matches nothing: get_ports spi_clock
BAD_STAGE_missing_output_delay   = 1_floorplan
BAD_SETTINGS_missing_output_delay = FUNC_SDC=tests/cases/flow_bad/missing_output_delay.sdc
BAD_MESSAGE_missing_output_delay = constraints leave gaps
BAD_STAGE_macro_overlap          = 3_macros
BAD_SETTINGS_macro_overlap       = MACRO_PAIR_GAP=-400
BAD_MESSAGE_macro_overlap        = Found overlap with other macros
BAD_STAGE_macro_halo             = 3_macros
BAD_SETTINGS_macro_halo          = MACRO_PAIR_GAP=40
BAD_MESSAGE_macro_halo           = um apart
BAD_STAGE_unconnected_supply     = 4_grid
BAD_SETTINGS_unconnected_supply  = MACRO_SUPPLY_PINS="VDD! VDD VSS! VSS"
BAD_MESSAGE_unconnected_supply   = supply pins are on no net

define bad_case
bad-$(1): $(NETLIST)
	@rm -rf $(BAD_DIR)/$(1)
	@mkdir -p $(BAD_DIR)/$(1)
	@if $(MAKE) --no-print-directory STAGE_DIR=$(BAD_DIR)/$(1) $(BAD_SETTINGS_$(1)) \
	    $(BAD_DIR)/$(1)/$(BAD_STAGE_$(1)).odb > $(BAD_DIR)/$(1).log 2>&1; then \
	  echo "bad case $(1): the flow passed"; exit 1; fi
	@grep -q '$(BAD_MESSAGE_$(1))' $(BAD_DIR)/$(1)/$(BAD_STAGE_$(1)).log || \
	  { echo "bad case $(1): failed for another reason"; tail -5 $(BAD_DIR)/$(1).log; exit 1; }
	@echo "bad case $(1): stopped at $(BAD_STAGE_$(1)) ($(BAD_MESSAGE_$(1)))"
endef
$(foreach case,$(BAD_CASES),$(eval $(call bad_case,$(case))))

# The equivalence check must fail on a netlist whose gain pads are driven
# low, which the reset value of the gain word shows at once.
bad-equiv: $(STAGE_DIR)/8_detail.odb
	@mkdir -p $(BAD_DIR)
	@if EQUIV_TIED_PORTS="$(EQUIV_TIED_PORTS) trx_agc" $(EQUIV_RUN) "$$(realpath $(BUILD))/bad/equiv" \
	    $(STAGE_DIR)/8_detail.v $(SYNTH_DIR)/hints > $(BAD_DIR)/equiv.log 2>&1; then \
	  echo "bad case equiv: the check passed"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(BAD_DIR)/equiv/run.log || \
	  { echo "bad case equiv: failed for another reason"; tail -5 $(BAD_DIR)/equiv.log; exit 1; }
	@echo "bad case equiv: the gain pads driven low are found"

flow-ci-bad: $(foreach case,$(BAD_CASES),bad-$(case)) bad-equiv

# Sign-off's early checks of the constraints on the placed layout.
early: $(STAGE_DIR)/8_detail.odb
	signoff run $(CONFIG) --early $(STAGE_DIR)/8_detail.def

# EQUIVALENCE
# The netlist of the last placement stage, scan included, against the RTL.
# The check needs a path without symbolic links.
equiv: $(STAGE_DIR)/8_detail.odb
	@mkdir -p $(BUILD)
	$(EQUIV_RUN) "$$(realpath $(BUILD))/equiv" $(STAGE_DIR)/8_detail.v $(SYNTH_DIR)/hints

# PLACED TIMING
# Each mode is timed in a session of its own at the slow corner, on the
# detailed placement with estimated wires and ideal clocks.
TIMING_DIR   = $(BUILD)/timing
TIMING_MODES = func bist shift

timing: $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/$(mode).rpt)
	@cat $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/$(mode).summary) | tee $(TIMING_DIR)/summary.txt

# A fast run reads the fast libraries in place of the slow ones. The mode's
# own constraints are read unless a sixth argument names others.
define timing_run
	@mkdir -p $(TIMING_DIR)
	TIMING_MODE=$(1) TIMING_REPORT=$(2) TIMING_STAGE=$(3) TIMING_CLOCKS=$(4) TIMING_CORNER=$(5) \
	  TIMING_SDC=$(or $(6),constraints/$(1).sdc) TIMING_DIR=$(TIMING_DIR) $(if $(filter fast,$(5)),SLOW_LIBS="$(FAST_LIBS)") \
	  $(PNR_RUN) -log $(TIMING_DIR)/$(2).log flow/timing.tcl > /dev/null 2>&1 || \
	  (grep -E 'STAGE FAIL|Error|ERROR' $(TIMING_DIR)/$(2).log | head -20; tail -5 $(TIMING_DIR)/$(2).log; exit 1)
	@grep '^timing:' $(TIMING_DIR)/$(2).log | sed 's/^timing: //' > $(TIMING_DIR)/$(2).summary
endef

TIMING_INPUTS = flow/timing.tcl flow/constraints.tcl flow/common.tcl
$(TIMING_DIR)/%.rpt: $(STAGE_DIR)/8_detail.odb constraints/%.sdc $(TIMING_INPUTS)
	$(call timing_run,$*,$*,8_detail,ideal,slow)

# EXCEPTION CENSUS
# The endpoints under each exception and case analysis of every sign-off
# mode, on the final database, by file and line. It stops where one covers a
# path between two registers of one clock, and the bad case adds such a one.
CENSUS_DIR       = $(BUILD)/census
CENSUS_STAGE     = $(FINAL_STAGE)
CENSUS_THREADS   = 2
CENSUS_SDC_func  = constraints/func.sdc constraints/func_static.sdc
CENSUS_SDC_bist  = constraints/bist.sdc
CENSUS_SDC_shift = constraints/shift.sdc
CENSUS_BAD_SDC   = tests/cases/census_bad/register_false_path.sdc

.PHONY: census census-bad
census: $(foreach mode,$(TIMING_MODES),$(CENSUS_DIR)/$(mode).tsv)
	@{ head -1 $(CENSUS_DIR)/func.tsv; for mode in $(TIMING_MODES); do tail -n +2 $(CENSUS_DIR)/$$mode.tsv; done; } \
	  > $(CENSUS_DIR)/census.tsv
	@cat $(foreach mode,$(TIMING_MODES),$(CENSUS_DIR)/$(mode).summary) | tee $(CENSUS_DIR)/summary.txt
	@awk -F'\t' 'NR > 1 && $$3 != "set_case_analysis" { excepted += $$5 } END { print "excepted endpoints " excepted }' \
	  $(CENSUS_DIR)/census.tsv | tee -a $(CENSUS_DIR)/summary.txt

census_run = CENSUS_MODE=$(1) CENSUS_SDC="$(2)" CENSUS_STAGE=$(CENSUS_STAGE) CENSUS_DIR=$(3) \
  $(PNR_RUN) -log $(3)/$(1).log flow/exceptions.tcl > /dev/null 2>&1

$(CENSUS_DIR)/%.tsv $(CENSUS_DIR)/bad/func.log: private THREADS = $(CENSUS_THREADS)
$(CENSUS_DIR)/%.tsv: $(STAGE_DIR)/$(CENSUS_STAGE).odb flow/exceptions.tcl flow/common.tcl \
    $(CENSUS_SDC_func) $(CENSUS_SDC_bist) $(CENSUS_SDC_shift)
	@mkdir -p $(CENSUS_DIR)
	$(call census_run,$*,$(CENSUS_SDC_$*),$(CENSUS_DIR)) || \
	  (grep -E 'STAGE FAIL|census:|Error|ERROR' $(CENSUS_DIR)/$*.log | head -20; exit 1)
	@grep '^census: $* ' $(CENSUS_DIR)/$*.log | sed 's/^census: //' > $(CENSUS_DIR)/$*.summary

census-bad: $(CENSUS_DIR)/bad/func.log
$(CENSUS_DIR)/bad/func.log: FORCE $(STAGE_DIR)/$(CENSUS_STAGE).odb
	@mkdir -p $(CENSUS_DIR)/bad
	@if $(call census_run,func,$(CENSUS_SDC_func) $(CENSUS_BAD_SDC),$(CENSUS_DIR)/bad); then \
	  echo "census bad case: the census passed"; exit 1; fi
	@grep -q 'exceptions on register paths inside one clock' $@ || \
	  { echo "census bad case: failed for another reason"; tail -5 $@; exit 1; }
	@grep '^census:' $@

# SCAN CAPTURE
# A project report, not a sign-off mode: clk and sample_clk pulsed on one
# tester edge, on the first database with clock trees, at both corners.
capture: $(TIMING_DIR)/capture_slow.rpt $(TIMING_DIR)/capture_fast.rpt
	@for corner in slow fast; do \
	  cat $(TIMING_DIR)/capture_$$corner.summary; \
	  sed -n '/^PATHS BETWEEN CLOCKS/,/^$$/p' $(TIMING_DIR)/capture_$$corner.rpt; \
	done

$(TIMING_DIR)/capture_%.rpt: $(STAGE_DIR)/9_cts.odb constraints/capture.sdc $(TIMING_INPUTS)
	$(call timing_run,capture,capture_$*,9_cts,propagated,$*)

# The same on the final routed database, with the parasitics that sign-off
# extracted at each corner, the larger RC with the slow libraries and the
# smaller with the fast ones. make signoff must have run on this layout
# first. Each corner is a session of its own.
CAPTURE_STAGE         = $(FINAL_STAGE)
CAPTURE_SDC           = constraints/capture.sdc
CAPTURE_PARASITICS    = $(SIGNOFF_OUT)/parasitics
PARASITICS_slow       = $(CAPTURE_PARASITICS)/slow_1p08V_125C.spef
PARASITICS_fast       = $(CAPTURE_PARASITICS)/fast_1p32V_m40C.spef
ROUTED_TIMING_THREADS = 2

# In shift rst_n reaches every clear through the bypass of the reset
# synchronizers, bounded only by a maximum delay. The reset report times it
# instead as a tester input against clk, for recovery and removal. It may
# change no sooner than 5 ns after the rising edge at the pads: on the edge
# itself, removal at the synchronizers' own flops fails by about 1.8 ns.
SHIFT_RESET_INPUT = 10.0 5.0

# Both reports fail on any endpoint with negative slack at either corner,
# between the clocks, at the rst_n clears or anywhere else.
routed_verdict = for summary in $(1); do \
	  grep -q ' failing endpoints: setup 0, hold 0$$' $$summary || { echo "$(2): failing endpoints in $$summary"; exit 1; }; \
	done

.PHONY: capture-routed shift-reset
capture-routed: $(TIMING_DIR)/capture_routed_slow.rpt $(TIMING_DIR)/capture_routed_fast.rpt
	@for corner in slow fast; do \
	  cat $(TIMING_DIR)/capture_routed_$$corner.summary; \
	  sed -n '/^PATHS BETWEEN CLOCKS/,/^$$/p' $(TIMING_DIR)/capture_routed_$$corner.rpt; \
	  sed -n '/^WORST PATHS BETWEEN CLOCKS/,/^$$/p' $(TIMING_DIR)/capture_routed_$$corner.rpt | grep -E 'slack|clk +sample_clk|sample_clk +clk'; \
	done
	@$(call routed_verdict,$(foreach corner,slow fast,$(TIMING_DIR)/capture_routed_$(corner).summary),capture-routed)

shift-reset: $(TIMING_DIR)/shift_reset_slow.rpt $(TIMING_DIR)/shift_reset_fast.rpt
	@cat $(TIMING_DIR)/shift_reset_slow.summary $(TIMING_DIR)/shift_reset_fast.summary
	@$(call routed_verdict,$(foreach corner,slow fast,$(TIMING_DIR)/shift_reset_$(corner).summary),shift-reset)

define routed_timing_rule
$(TIMING_DIR)/capture_routed_$(1).rpt $(TIMING_DIR)/shift_reset_$(1).rpt: private THREADS = $(ROUTED_TIMING_THREADS)
$(TIMING_DIR)/capture_routed_$(1).rpt $(TIMING_DIR)/shift_reset_$(1).rpt: export TIMING_SPEF = $(PARASITICS_$(1))
$(TIMING_DIR)/capture_routed_$(1).rpt: export TIMING_CROSSING_PATHS = 5
$(TIMING_DIR)/shift_reset_$(1).rpt: export TIMING_RESET_INPUT = $(SHIFT_RESET_INPUT)

$(TIMING_DIR)/capture_routed_$(1).rpt: $(STAGE_DIR)/$(CAPTURE_STAGE).odb $(PARASITICS_$(1)) $(CAPTURE_SDC) $(TIMING_INPUTS)
	$$(call timing_run,capture,capture_routed_$(1),$(CAPTURE_STAGE),propagated,$(1),$(CAPTURE_SDC))

$(TIMING_DIR)/shift_reset_$(1).rpt: $(STAGE_DIR)/$(CAPTURE_STAGE).odb $(PARASITICS_$(1)) constraints/shift.sdc $(TIMING_INPUTS)
	$$(call timing_run,shift,shift_reset_$(1),$(CAPTURE_STAGE),propagated,$(1))
endef
$(foreach corner,slow fast,$(eval $(call routed_timing_rule,$(corner))))

# BAD ROUTED REPORTS
# Each report runs again on a bad input in a folder of its own, and passes
# only if it fails for the reason named: 5 ns of hold uncertainty between
# clk and sample_clk, more than any path between them has, and rst_n
# changing on the rising edge, which fails removal at the synchronizers.
CAPTURE_BAD_SDC       = tests/cases/timing_bad/capture_hold.sdc
SHIFT_RESET_BAD_INPUT = 10.0 0.0
ROUTED_BAD_DIR        = $(TIMING_DIR)/bad

.PHONY: capture-routed-bad shift-reset-bad
capture-routed-bad:
	@rm -rf $(ROUTED_BAD_DIR)/capture
	@mkdir -p $(ROUTED_BAD_DIR)
	@if $(MAKE) --no-print-directory TIMING_DIR=$(ROUTED_BAD_DIR)/capture CAPTURE_SDC=$(CAPTURE_BAD_SDC) \
	    capture-routed > $(ROUTED_BAD_DIR)/capture.log 2>&1; then \
	  echo "bad case capture-routed: the check passed"; exit 1; fi
	@grep -q 'failing between clocks: setup [0-9]*, hold [1-9]' $(ROUTED_BAD_DIR)/capture.log || \
	  { echo "bad case capture-routed: failed for another reason"; tail -5 $(ROUTED_BAD_DIR)/capture.log; exit 1; }
	@grep 'failing' $(ROUTED_BAD_DIR)/capture.log

shift-reset-bad:
	@rm -rf $(ROUTED_BAD_DIR)/shift_reset
	@mkdir -p $(ROUTED_BAD_DIR)
	@if $(MAKE) --no-print-directory TIMING_DIR=$(ROUTED_BAD_DIR)/shift_reset SHIFT_RESET_INPUT="$(SHIFT_RESET_BAD_INPUT)" \
	    shift-reset > $(ROUTED_BAD_DIR)/shift_reset.log 2>&1; then \
	  echo "bad case shift-reset: the check passed"; exit 1; fi
	@grep -q 'removal WNS -[0-9.]* ns, [1-9][0-9]* failing' $(ROUTED_BAD_DIR)/shift_reset.log || \
	  { echo "bad case shift-reset: failed for another reason"; tail -5 $(ROUTED_BAD_DIR)/shift_reset.log; exit 1; }
	@grep 'failing' $(ROUTED_BAD_DIR)/shift_reset.log

# The signed func constraints on the routed layout with 1.5 ns more on each
# SPI input path and 15 pF on spi_miso, beyond what the host timing of the
# interface allows. The report must fail at setup, on paths from the SPI
# inputs and to spi_miso alone, the spi_sck synchronizer and spi_miso among
# them.
SPI_BAD_SDC = tests/cases/timing_bad/spi_board.sdc
SPI_BAD_REPORT = spi_bounds_slow

.PHONY: spi-bounds-bad
spi-bounds-bad: private THREADS = $(ROUTED_TIMING_THREADS)
spi-bounds-bad: private TIMING_DIR := $(ROUTED_BAD_DIR)/spi
spi-bounds-bad: export TIMING_SPEF = $(PARASITICS_slow)
spi-bounds-bad: $(STAGE_DIR)/$(CAPTURE_STAGE).odb $(PARASITICS_slow)
	@rm -rf $(TIMING_DIR)
	$(call timing_run,func,$(SPI_BAD_REPORT),$(CAPTURE_STAGE),propagated,slow,$(SPI_BAD_SDC))
	@cat $(TIMING_DIR)/$(SPI_BAD_REPORT).summary
	@if grep -q ' failing endpoints: setup 0, hold 0$$' $(TIMING_DIR)/$(SPI_BAD_REPORT).summary; then \
	  echo "bad case spi-bounds: the timing passed"; exit 1; fi
	@sed -n '/^FAILING SETUP/,/^$$/p' $(TIMING_DIR)/$(SPI_BAD_REPORT).rpt | sed -e '1,2d' -e '/^$$/d' > $(TIMING_DIR)/failing.txt
	@cat $(TIMING_DIR)/failing.txt
	@grep -q ' failing endpoints: setup [0-9]*, hold 0$$' $(TIMING_DIR)/$(SPI_BAD_REPORT).summary && \
	  grep -q ' -> spi_miso$$' $(TIMING_DIR)/failing.txt && grep -q '^ *-[0-9.]*  spi_sck -> .*u_sync_sck\.stage1' $(TIMING_DIR)/failing.txt && \
	  ! grep -v -E '^ *-[0-9.]+  (spi_(sck|cs_n|mosi) -> .*|.* -> spi_miso)$$' $(TIMING_DIR)/failing.txt || \
	  { echo "bad case spi-bounds: failed for another reason"; exit 1; }

PICTURE_PNG ?= $(BUILD)/layout.png
picture: $(STAGE_DIR)/8_detail.odb
	PICTURE_DEF=$(STAGE_DIR)/8_detail.def PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@ls -l $(PICTURE_PNG)

floorplan: $(STAGE_DIR)/4_grid.odb
place: $(STAGE_DIR)/8_detail.odb

clean:
	rm -rf $(BUILD)

-include flow/route.mk
-include flow/views.mk
-include flow/spares.mk

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off's function checks run from the sources
# alone; the model check regenerates the committed cases and compares them.
SIGNOFF_CI_OUT = $(patsubst %/flow,%,$(BUILD))/signoff/ci-function
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-parts signoff-function model-check unit-tests equiv-synth

# The parts share no files, so they run side by side.
ci: tools-present model-check
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-parts

ci-parts: signoff-function flow-ci own-checks own-checks-bad

# The synthesized netlist proved equal to the RTL.
equiv-synth: $(NETLIST)
	@mkdir -p $(BUILD)
	$(EQUIV_RUN) "$$(realpath $(BUILD))/equiv_synth" $(NETLIST) $(SYNTH_DIR)/hints

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

signoff-function:
	signoff run $(CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_OUT)

UNIT_TESTS = host searchA searchB track
unit-tests:
	bash tests/unit/host/lint.sh
	$(foreach unit,$(UNIT_TESTS),bash tests/unit/$(unit)/run.sh &&) true

# OWN CHECKS
# Scan shift through every chain, a four-state reset run and the share of
# gated flops; each -bad target passes only when its check fails.

.PHONY: own-checks-level own-checks own-checks-bad check-scan check-xprop check-gating check-scan-bad check-xprop-bad check-gating-bad \
  check-mutant-proofs check-mutant-proofs-bad

own-checks: check-scan check-xprop check-gating check-mutant-proofs

# The checks that make signoff runs after sign-off on a level, on their own.
own-checks-level:
	$(MAKE) --no-print-directory $(LEVEL_CHECKS) $(LEVEL_SETTINGS)
own-checks-bad: check-scan-bad check-xprop-bad check-gating-bad check-mutant-proofs-bad check-kit-drc-bad \
  check-own-rules-bad

# CI checks the stitched placement and the synthesized netlist; make signoff
# gives the final netlist to all three.
SCAN_NETLIST  ?= $(STAGE_DIR)/8_detail.v
SCAN_CHAINS_LIST ?= $(STAGE_DIR)/scan_chains.txt
CHECK_NETLIST ?= $(NETLIST)

$(STAGE_DIR)/8_detail.v: $(STAGE_DIR)/8_detail.odb

check-scan: $(SCAN_NETLIST)
	$(PYTHON) checks/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS_LIST) --work $(CHECKS)/scan_shift $(SCAN_OPTIONS)

check-xprop: $(NETLIST)
	$(PYTHON) checks/xprop.py $(CHECK_NETLIST) --work $(CHECKS)/xprop

check-gating: $(NETLIST)
	$(PYTHON) checks/clock_gating.py $(CHECK_NETLIST) --work $(CHECKS)/clock_gating

# Proofs that survivors of sign-off's mutant check change no output, on the
# level's RTL (checks/mutant_proofs.toml). The bad table holds a mutant that
# does change an output, the same never-reset mutant compared without the
# qualifier that the core reads it under, and a false fact of the core.
MUTANT_PROOF_RUN = $(PYTHON) checks/mutant_proofs.py --source $(or $(SOURCE),.) $(addprefix --lib ,$(SLOW_LIBS))

check-mutant-proofs:
	$(MUTANT_PROOF_RUN) checks/mutant_proofs.toml --work $(CHECKS)/mutant_proofs

check-mutant-proofs-bad:
	@mkdir -p $(CHECKS)/bad
	! $(MUTANT_PROOF_RUN) tests/checks/mutant_proofs_bad.toml --work $(CHECKS)/mutant_proofs_bad \
	  > $(CHECKS)/bad/mutant_proofs.log
	cat $(CHECKS)/bad/mutant_proofs.log
	grep -q "^FAIL  proof bad tap: NOT equivalent" $(CHECKS)/bad/mutant_proofs.log
	grep -q "^FAIL  proof bad 31: NOT equivalent" $(CHECKS)/bad/mutant_proofs.log
	grep -q "^FAIL  fact bad 12: u_fft16.job_phases is not the constant 23" $(CHECKS)/bad/mutant_proofs.log

check-scan-bad: $(STAGE_DIR)/8_detail.odb
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) tests/checks/break_scan_link.py $(STAGE_DIR)/8_detail.v $(STAGE_DIR)/scan_chains.txt $(CHECKS)/bad/scan.v
	! $(PYTHON) checks/scan_shift.py $(CHECKS)/bad/scan.v --chains $(STAGE_DIR)/scan_chains.txt --work $(CHECKS)/scan_shift_bad

# A copy of the final netlist with one memory enable tied high, which the scan
# shift check must find enabled at its shift edges.
.PHONY: check-scan-hold-bad

check-scan-hold-bad: $(STAGE_DIR)/final.v
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) tests/checks/tie_macro_enable.py $(STAGE_DIR)/final.v $(CHECKS)/bad/scan_hold.v u_core.u_code.u_macro A_MEN
	! $(PYTHON) checks/scan_shift.py $(CHECKS)/bad/scan_hold.v --chains $(STAGE_DIR)/scan_chains.txt \
	  --work $(CHECKS)/scan_hold_bad --macro-hold \
	  > $(CHECKS)/bad/scan_hold.log
	grep "^scan-hold:\|^scan_shift FAIL" $(CHECKS)/bad/scan_hold.log
	grep -q "macro enables high in shift" $(CHECKS)/bad/scan_hold.log
	grep -q "^scan_shift FAIL .*: 1 problems" $(CHECKS)/bad/scan_hold.log

# KIT DRC
# The kit's whole DRC on the final GDS, by the kit's own runner: the main
# deck with its recommended rules, the density deck and the extra rules
# (checks/kit_drc.py); any marker fails it, apart from the known misses of
# checks/kit_drc_known.toml, which it prints. The bad input is a small
# generated GDS (tests/checks/kit_drc_bad.py) with GatPoly fill across the
# edge of Activ fill (GFil.j) and two wide TopMetal2 lines 4 um apart, which
# the own rule that sign-off runs (checks/rules/tm2_wide_space.drc) must flag.
.PHONY: check-kit-drc check-kit-drc-bad check-own-rules-bad kit-drc-bad-gds
KIT_DRC_PARTS   = 8
KIT_DRC_BAD_GDS = $(CHECKS)/bad/kit_drc_bad.gds

check-kit-drc: $(STAGE_DIR)/final.gds
	$(PYTHON) checks/kit_drc.py --gds $(STAGE_DIR)/final.gds --top $(DESIGN_TOP) --work $(CHECKS)/kit_drc \
	  --parts $(KIT_DRC_PARTS) --known checks/kit_drc_known.toml

kit-drc-bad-gds:
	@mkdir -p $(CHECKS)/bad
	klayout -b -r tests/checks/kit_drc_bad.py -rd output=$(KIT_DRC_BAD_GDS)

check-kit-drc-bad: kit-drc-bad-gds
	$(PYTHON) checks/kit_drc.py --gds $(KIT_DRC_BAD_GDS) --top kit_drc_bad --work $(CHECKS)/kit_drc_bad \
	  --parts 4 --expect GFil.j

check-own-rules-bad: kit-drc-bad-gds
	rm -f $(CHECKS)/bad/tm2_wide_space.lyrdb
	klayout -b -r checks/rules/tm2_wide_space.drc -rd input=$(abspath $(KIT_DRC_BAD_GDS)) -rd top_cell=kit_drc_bad \
	  -rd report=$(abspath $(CHECKS))/bad/tm2_wide_space.lyrdb > $(CHECKS)/bad/tm2_wide_space.log 2>&1
	test "$$(grep -c "<category>'TM2.bR'</category>" $(CHECKS)/bad/tm2_wide_space.lyrdb)" -ge 1
	@echo "tm2_wide_space: TM2.bR flags the bad input's two wide TopMetal2 lines 4 um apart"

check-xprop-bad: $(NETLIST)
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) tests/checks/cut_output_reset.py $(NETLIST) $(CHECKS)/bad/xprop.v
	! $(PYTHON) checks/xprop.py $(CHECKS)/bad/xprop.v --work $(CHECKS)/xprop_bad

check-gating-bad: $(NETLIST)
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) tests/checks/bypass_clock_gates.py $(NETLIST) $(CHECKS)/bad/gating.v 'u_core.u_gate_search.u_cell'
	! $(PYTHON) checks/clock_gating.py $(CHECKS)/bad/gating.v --work $(CHECKS)/clock_gating_bad
