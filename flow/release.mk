# RELEASE 1.1: A FUNCTIONAL ECO ON THE RELEASE 1.0 LAYOUT
# The start is release 1.0's finished database, rebuilt from the files of its
# own commit in a folder of its own, with that commit's settings and thread
# counts. The patch takes the cones of the changed logic from this checkout's
# synthesis; the spares and the patch go into free sites, and only the
# touched nets are routed again.
RELEASE_BASE_COMMIT = d9fb00a
BASE_DIR    = build/release-1.0
BASE_STAGES = $(BASE_DIR)/build/flow/stages

# Endpoints that the RTL change reaches: every enable of the memories, and
# the version bits of IDCODE, whose tie cells are free inputs of the patch.
ECO_TARGETS  = '*.u_macro/A_*EN' '*u_jtag_tap.dr_shift?2[89]?*/D' '*u_jtag_tap.dr_shift?3[01]?*/D'
ECO_FREE     = '*u_version*'
ECO_INSERTED = 'scan_out*'

# Spare groups on a grid of 10 by 10 over the rows; a point on a macro moves to
# the nearest row and is dropped within 180 um of a group already placed. A
# row point still over 185 um from every group gets one of its own, so that
# the legaliser's moves stay inside the 200 um that the report checks.
SPARE_GRID   = 10
SPARE_MERGE  = 180
SPARE_TARGET = 185

.PHONY: release-1.0 release-eco

# The source of release 1.0, laid out afresh when the commit changes.
$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(BASE_DIR)
	@git rev-parse --verify $(RELEASE_BASE_COMMIT)^{commit} > $@.new || \
	  { echo "release 1.0 commit $(RELEASE_BASE_COMMIT) is not in this repository"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "release 1.0 source: $(RELEASE_BASE_COMMIT)"; fi

$(BASE_STAGES)/final.gds: $(BASE_DIR)/commit.txt
	find $(BASE_DIR) -mindepth 1 -maxdepth 1 ! -name build ! -name commit.txt -exec rm -rf {} +
	git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(BASE_DIR)
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp TERM="$${TERM:-xterm}" PDK_ROOT="$(PDK_ROOT)" \
	  FLOW_HOME="$(FLOW_HOME)" $(MAKE) --no-print-directory -C $(BASE_DIR) gds > $(BASE_DIR)/make.log 2>&1 || \
	  { tail -20 $(BASE_DIR)/make.log; exit 1; }
	@grep -E '^(gds|eco): ' $(BASE_DIR)/make.log || true

$(BASE_STAGES)/8_detail.def $(BASE_STAGES)/final.v $(BASE_STAGES)/eco.v $(BASE_STAGES)/eco.def $(BASE_STAGES)/eco.odb: $(BASE_STAGES)/final.gds

release-1.0: $(BASE_STAGES)/final.gds

# PATCH AND SPARES
$(STAGE_DIR)/release_patch.tcl: $(BASE_STAGES)/final.gds $(NETLIST) flow/eco_patch.py flow/release.mk
	@mkdir -p $(STAGE_DIR)
	$(PYTHON) flow/eco_patch.py --start $(BASE_STAGES)/eco.v --new $(NETLIST) \
	  $(foreach t,$(ECO_TARGETS),--target $(t)) --free $(ECO_FREE) --inserted $(ECO_INSERTED) \
	  --tcl $@ --report $(STAGE_DIR)/release_patch.txt

$(STAGE_DIR)/release_spares.tcl: $(BASE_STAGES)/final.gds flow/spare_plan.py flow/release.mk
	@mkdir -p $(STAGE_DIR)
	$(PYTHON) flow/spare_plan.py --def $(BASE_STAGES)/eco.def --grid $(SPARE_GRID) --merge-um $(SPARE_MERGE) \
	  --target-um $(SPARE_TARGET) --tcl $@

# THE ECO ROUND
STAMP_SETTINGS_release_eco = $(KIT_SETTINGS) FAST_LIBS DONT_USE_CELLS SETUP_SLACK_MARGIN ECO_HOLD_MARGIN \
  ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS ROUTE_SEED ROUTE_TIME_LIMIT EXTRACTION_RULES
STAMP_INPUTS_release_eco   = flow/release_eco.tcl flow/markers.tcl $(ROUTE_COMMON) $(STAGE_DIR)/release_patch.tcl \
  $(STAGE_DIR)/release_spares.tcl $(BASE_DIR)/commit.txt
$(STAGE_DIR)/release_eco.odb $(STAGE_DIR)/release_eco.stamp: private THREADS = $(ROUTE_THREADS)
$(STAGE_DIR)/release_eco.odb: $(STAGE_DIR)/release_eco.stamp $(STAGE_DIR)/release_patch.tcl $(STAGE_DIR)/release_spares.tcl
	cp $(BASE_STAGES)/scan_chains.txt $(STAGE_DIR)/release_scan_chains.txt
	ECO_START=$(BASE_STAGES)/eco.odb ECO_PATCH=$(STAGE_DIR)/release_patch.tcl \
	  ECO_SPARES=$(STAGE_DIR)/release_spares.tcl \
	  $(PNR_RUN) -log $(STAGE_DIR)/release_eco.log flow/release_eco.tcl > /dev/null 2>&1 || \
	  (grep -E 'STAGE FAIL|Error|ERROR' $(STAGE_DIR)/release_eco.log | head -20; tail -5 $(STAGE_DIR)/release_eco.log; exit 1)
	@grep -E '^[a-z-]+: ' $(STAGE_DIR)/release_eco.log || true

release-eco: $(STAGE_DIR)/release_eco.odb
