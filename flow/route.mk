# CLOCK TREE
# The kit's fan-out limit of 8 binds the clock nets too.
CTS_CLUSTER_SIZE   = 8
CTS_MAX_SKEW       = 0.3
CTS_TRUNK_BUFFER   = sg13g2_buf_16
CTS_PORT_BUFFER    = sg13g2_buf_4
MACRO_CLOCK_LEAD   = 1.1
SAMPLE_CLOCK_INSERTION_LIMIT = 3.5

# TIMING REPAIR
SHIFT_SDC          = constraints/shift.sdc
# Hold into the macros needs a margin beyond the corners' own spread.
SETUP_SLACK_MARGIN = 0.0
HOLD_SLACK_MARGIN  = 0.1
# On extracted wires the ECO pads only the ends that come near a miss.
ECO_HOLD_MARGIN    = 0.02
# Sign-off times the routed layout with 1.12 times the extracted RC, which the
# flow's extraction does not scale. On the layout of d2bff83 the worst func
# path (register file read) had +0.45 ns in the flow and -0.25 ns in sign-off,
# so the ECO round repairs setup to 1.0 ns.
ECO_SETUP_MARGIN   = 1.0

# GLOBAL ROUTE
# Capacity held back on each signal layer, heaviest on the crowded lower ones.
# Metal2 at 0.65 left about 60 gcell edges over the derated capacity, 0.5
# with Metal3 at 0.4 left one to three, each with free tracks.
ROUTE_ADJUST_METAL1 = 0.5
ROUTE_ADJUST_METAL2 = 0.5
ROUTE_ADJUST_METAL3 = 0.4
ROUTE_ADJUST_METAL4 = 0.15
ROUTE_ADJUST_METAL5 = 0.15
ROUTE_CONGESTION_ITERATIONS = 100

# DETAILED ROUTE
ROUTE_SEED       = 0
ROUTE_TIME_LIMIT = 4800
EXTRACTION_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# FINISH
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10
# Decap cells break rule M1.b of the kit's deck, so only plain fill goes in.
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
KIT_DIR      ?= $(PDK_ROOT)/ihp-sg13g2
GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
CELL_GDS      = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                $(foreach m,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
FILL_TILE     = 400

ROUTE_SETTINGS = SHIFT_SDC CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_TRUNK_BUFFER CTS_PORT_BUFFER MACRO_CLOCK_LEAD \
  SAMPLE_CLOCK_INSERTION_LIMIT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN \
  ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_METAL4 ROUTE_ADJUST_METAL5 \
  ROUTE_CONGESTION_ITERATIONS ROUTE_SEED ROUTE_TIME_LIMIT EXTRACTION_RULES ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS \
  KIT_DIR GDS_LAYER_MAP CELL_GDS FILL_TILE FAST_LIBS
export $(ROUTE_SETTINGS)

.PHONY: cts groute route finish gds eco check-insertion check-insertion-bad route-picture signoff \
  check-power check-power-bad

# ROUTING STAGES
# Each reads the database of the one before, in the order of this list.
ROUTE_STAGES = 9_cts 10_groute 11_droute 12_finish
ROUTE_COMMON = flow/route_common.tcl flow/constraints.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk tools/router.tcl

STAMP_SETTINGS_9_cts     = $(KIT_SETTINGS) FAST_LIBS DONT_USE_CELLS MACRO_NAMES CTS_CLUSTER_SIZE CTS_MAX_SKEW \
  CTS_TRUNK_BUFFER CTS_PORT_BUFFER MACRO_CLOCK_LEAD SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
STAMP_SETTINGS_10_groute = $(KIT_SETTINGS) FAST_LIBS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_METAL4 ROUTE_ADJUST_METAL5 \
  ROUTE_CONGESTION_ITERATIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ANTENNA_DIODE ANTENNA_MARGIN
STAMP_SETTINGS_11_droute = $(KIT_SETTINGS) FAST_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED ROUTE_TIME_LIMIT \
  EXTRACTION_RULES
STAMP_SETTINGS_12_finish = $(KIT_SETTINGS) FAST_LIBS ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS ROUTE_SEED \
  ROUTE_TIME_LIMIT EXTRACTION_RULES

PREVIOUS_9_cts     = $(STAGE_DIR)/8_detail.odb
PREVIOUS_10_groute = $(STAGE_DIR)/9_cts.odb
PREVIOUS_11_droute = $(STAGE_DIR)/10_groute.odb
PREVIOUS_12_finish = $(STAGE_DIR)/11_droute.odb

# The routing stages run on 8 threads. The setting is private, so that the
# stages before them keep their own count when made through these.
ROUTE_THREADS = 8
$(foreach stage,$(ROUTE_STAGES) eco,$(STAGE_DIR)/$(stage).odb $(STAGE_DIR)/$(stage).stamp): private THREADS = $(ROUTE_THREADS)

define route_rule
STAMP_INPUTS_$(1) = flow/$(1).tcl $(ROUTE_COMMON)
$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/$(1).stamp $(PREVIOUS_$(1))
	$$(PNR_RUN) -log $(STAGE_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || \
	  (grep -E 'STAGE FAIL|Error|ERROR' $(STAGE_DIR)/$(1).log | head -20; tail -5 $(STAGE_DIR)/$(1).log; exit 1)
	@grep -E '^[a-z-]+: ' $(STAGE_DIR)/$(1).log || true
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_rule,$(stage))))

# SPARE CELLS
# Groups of spare cells on a grid of 10 by 10 over the rows of the placed
# layout; a point on a macro moves to the nearest row and is dropped within
# 180 um of a group already placed. A row point still over 185 um from every
# group gets one of its own, so that the legaliser's moves stay inside the
# 200 um that the spare report checks. The clock tree stage places them
# before it builds the trees, and they are kept through every later stage.
SPARE_GRID   = 10
SPARE_MERGE  = 180
SPARE_TARGET = 185
SPARE_PLAN   = $(STAGE_DIR)/spares.tcl
export SPARE_PLAN
$(SPARE_PLAN): $(STAGE_DIR)/8_detail.def flow/spare_plan.py flow/route.mk
	$(PYTHON) flow/spare_plan.py --def $(STAGE_DIR)/8_detail.def --grid $(SPARE_GRID) --merge-um $(SPARE_MERGE) \
	  --target-um $(SPARE_TARGET) --tcl $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
STAMP_INPUTS_9_cts += $(SPARE_PLAN)
$(STAGE_DIR)/9_cts.stamp: $(SPARE_PLAN)

# FINAL VIEWS
# The DEF and netlist of the last round: the ECO round of the frozen design,
# or the functional ECO of release 1.1 (flow/release.mk).
$(STAGE_DIR)/final.def: $(STAGE_DIR)/$(FINAL_STAGE).odb
	cp $(STAGE_DIR)/$(FINAL_STAGE).def $@
	cp $(STAGE_DIR)/$(FINAL_STAGE).v $(STAGE_DIR)/final.v
$(STAGE_DIR)/final.v: $(STAGE_DIR)/final.def

# GDS
STAMP_SETTINGS_13_gds = KIT_DIR GDS_LAYER_MAP CELL_GDS FILL_TILE TECH_LEF CELL_LEF PAD_LEF MACRO_LEF DESIGN_TOP
STAMP_INPUTS_13_gds   = flow/13_gds.py flow/route.mk $(GDS_LAYER_MAP) $(CELL_GDS)
$(STAGE_DIR)/final.gds: $(STAGE_DIR)/13_gds.stamp $(STAGE_DIR)/final.def
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_DIR)/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/13_gds.py -rd def_path=$(STAGE_DIR)/final.def -rd output=$@ \
	  > $(STAGE_DIR)/13_gds.log 2>&1 || (tail -20 $(STAGE_DIR)/13_gds.log; exit 1)
	@grep -E '^gds: ' $(STAGE_DIR)/13_gds.log || true

cts: $(STAGE_DIR)/9_cts.odb
groute: $(STAGE_DIR)/10_groute.odb
route: $(STAGE_DIR)/11_droute.odb
finish: $(STAGE_DIR)/final.def
gds: $(STAGE_DIR)/final.gds

# ECO
# A scripted round on the finished database for the last violations. It
# writes its own database and DEF, and leaves the finish stage's as they are.
STAMP_SETTINGS_eco = $(KIT_SETTINGS) FAST_LIBS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS \
  ROUTE_SEED ROUTE_TIME_LIMIT EXTRACTION_RULES
STAMP_INPUTS_eco   = flow/eco.tcl $(ROUTE_COMMON)
$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/eco.stamp $(STAGE_DIR)/12_finish.odb
	$(PNR_RUN) -log $(STAGE_DIR)/eco.log flow/eco.tcl > /dev/null 2>&1 || \
	  (grep -E 'STAGE FAIL|Error|ERROR' $(STAGE_DIR)/eco.log | head -20; tail -5 $(STAGE_DIR)/eco.log; exit 1)
	@grep -E '^[a-z-]+: ' $(STAGE_DIR)/eco.log || true
eco: $(STAGE_DIR)/eco.odb

# CLOCK INSERTION
# The sample clock's insertion from its pad, at the slow corner, on the
# routed layout. The check must fail on a limit that no tree meets.
check-insertion: $(STAGE_DIR)/$(INSERTION_STAGE).odb
	@INSERTION_STAGE=$(INSERTION_STAGE) INSERTION_LIMIT=$(SAMPLE_CLOCK_INSERTION_LIMIT) \
	  $(PNR_RUN) -log $(BUILD)/insertion.log flow/check_insertion.tcl > /dev/null 2>&1 || \
	  (grep -E 'insertion' $(BUILD)/insertion.log; exit 1)
	@grep -E '^insertion' $(BUILD)/insertion.log

check-insertion-bad: $(STAGE_DIR)/$(INSERTION_STAGE).odb
	@! INSERTION_STAGE=$(INSERTION_STAGE) INSERTION_LIMIT=0.1 \
	  $(PNR_RUN) -log $(BUILD)/insertion_bad.log flow/check_insertion.tcl > /dev/null 2>&1
	@grep -E '^insertion' $(BUILD)/insertion_bad.log

route-picture: $(STAGE_DIR)/final.def
	PICTURE_DEF=$(STAGE_DIR)/final.def PICTURE_PNG=$(BUILD)/layout_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1
	@ls -l $(BUILD)/layout_routed.png

# SIGN-OFF
# Each level's whole sign-off on its final layout, then the project's own
# checks, the routed timing reports that read sign-off's parasitics, and the
# views. Make stops on a failing verdict, while an open one exits 0 as
# sign-off does. --record renews runs/signoff.csv, which a change of figures
# must commit. make signoff runs the frozen design and release 1.1 side by
# side, each in its own folder and at its own core count.
SIGNOFF_OUT    = $(patsubst %/flow,%,$(BUILD))/signoff/full
SIGNOFF_CORES  = 14
SIGNOFF_RECORD ?=
LEVEL_CHECKS   = own-checks check-floorplan check-insertion census census-bad capture-routed capture-routed-bad \
  shift-reset shift-reset-bad spi-bounds-bad views views-readback pinout-bad views-readback-bad check-power \
  check-scan-hold-bad spare-report spare-report-bad check-kit-drc
LEVEL_SETTINGS = SCAN_NETLIST=$(STAGE_DIR)/final.v CHECK_NETLIST=$(STAGE_DIR)/final.v

.PHONY: signoff
signoff: $(STAGE_DIR)/final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD)
	$(MAKE) --no-print-directory $(LEVEL_CHECKS) $(LEVEL_SETTINGS)

# POWER
# Each workload's power on the final netlist with extracted parasitics, and
# a limit that no layout meets, which the check must fail.
POWER_THREADS = 4
check-power: $(STAGE_DIR)/final.def
	$(PYTHON) checks/power.py --netlist $(STAGE_DIR)/final.v --def $(STAGE_DIR)/final.def \
	  --work $(CHECKS)/power --threads $(POWER_THREADS)

check-power-bad: $(STAGE_DIR)/final.def
	! $(PYTHON) checks/power.py --netlist $(STAGE_DIR)/final.v --def $(STAGE_DIR)/final.def \
	  --work $(CHECKS)/power --threads $(POWER_THREADS) --reuse --idle-limit-pct 1

# The power report by workload, generated from the power check's figures of
# the layout measured.
POWER_LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: power-report
power-report: $(CHECKS)/power/figures.json
	$(PYTHON) checks/power_report.py --figures $(CHECKS)/power/figures.json \
	  --layout-commit $(POWER_LAYOUT_COMMIT) --output doc/power.rst