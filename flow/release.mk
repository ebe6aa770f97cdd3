# RELEASE 1.1: A FUNCTIONAL ECO ON THE RELEASE 1.0 LAYOUT
# The frozen design (release 1.0) is this checkout's RTL and scripts, built in
# build/flow. The ECO's sources are a copy of rtl/ and tests/ with the patch in
# eco/ applied. Its start is the frozen design's finished database; the patch
# takes the cones of the changed logic from a synthesis of the copy, the spares
# and the patch go into free sites, and only the touched nets are routed again.
ECO_SOURCE = build/eco/src
ECO_PATCH  = eco/release-1.1.patch
BASE_STAGES = build/flow/stages

ifeq ($(LEVEL),eco)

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

.PHONY: release-eco

# The frozen design's views, made by the level above before this one starts.
BASE_VIEWS = $(BASE_STAGES)/final.gds $(BASE_STAGES)/final.v $(BASE_STAGES)/eco.v $(BASE_STAGES)/eco.def \
  $(BASE_STAGES)/eco.odb $(BASE_STAGES)/8_detail.def $(BASE_STAGES)/scan_chains.txt
$(BASE_VIEWS):
	@echo "$@ is missing: build the frozen design first (make gds)"; exit 1

# PATCH AND SPARES
$(STAGE_DIR)/release_patch.tcl: $(BASE_VIEWS) $(NETLIST) flow/eco_patch.py flow/release.mk
	@mkdir -p $(STAGE_DIR)
	$(PYTHON) flow/eco_patch.py --start $(BASE_STAGES)/eco.v --new $(NETLIST) \
	  $(foreach t,$(ECO_TARGETS),--target $(t)) --free $(ECO_FREE) --inserted $(ECO_INSERTED) \
	  --tcl $@ --report $(STAGE_DIR)/release_patch.txt

$(STAGE_DIR)/release_spares.tcl: $(BASE_VIEWS) flow/spare_plan.py flow/release.mk
	@mkdir -p $(STAGE_DIR)
	$(PYTHON) flow/spare_plan.py --def $(BASE_STAGES)/eco.def --grid $(SPARE_GRID) --merge-um $(SPARE_MERGE) \
	  --target-um $(SPARE_TARGET) --tcl $@

# THE ECO ROUND
STAMP_SETTINGS_release_eco = $(KIT_SETTINGS) FAST_LIBS DONT_USE_CELLS SETUP_SLACK_MARGIN ECO_HOLD_MARGIN \
  ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS ROUTE_SEED ROUTE_TIME_LIMIT EXTRACTION_RULES
STAMP_INPUTS_release_eco   = flow/release_eco.tcl flow/markers.tcl $(ROUTE_COMMON) $(STAGE_DIR)/release_patch.tcl \
  $(STAGE_DIR)/release_spares.tcl $(BASE_STAGES)/eco.odb
$(STAGE_DIR)/release_eco.odb $(STAGE_DIR)/release_eco.stamp: private THREADS = $(ROUTE_THREADS)

# The stamp reads the patch and the spare plan, so they are written before it,
# and the round follows the stamp alone: a patch written anew with the same
# content reruns nothing.
$(STAGE_DIR)/release_eco.stamp: $(STAGE_DIR)/release_patch.tcl $(STAGE_DIR)/release_spares.tcl
$(STAGE_DIR)/release_eco.odb: $(STAGE_DIR)/release_eco.stamp
	cp $(BASE_STAGES)/scan_chains.txt $(STAGE_DIR)/release_scan_chains.txt
	ECO_START=$(BASE_STAGES)/eco.odb ECO_PATCH=$(STAGE_DIR)/release_patch.tcl \
	  ECO_SPARES=$(STAGE_DIR)/release_spares.tcl \
	  $(PNR_RUN) -log $(STAGE_DIR)/release_eco.log flow/release_eco.tcl > /dev/null 2>&1 || \
	  (grep -E 'STAGE FAIL|Error|ERROR' $(STAGE_DIR)/release_eco.log | head -20; tail -5 $(STAGE_DIR)/release_eco.log; exit 1)
	@grep -E '^[a-z-]+: ' $(STAGE_DIR)/release_eco.log || true

release-eco: $(STAGE_DIR)/release_eco.odb

else

# THE ECO LEVEL FROM THE FROZEN ONE
# The copy is made afresh and replaces the old one only where it differs. The
# unit benches in it find the tool hooks, the model and the cases through links.
.PHONY: eco-source eco-gds
eco-source:
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new/tests
	@cp -a rtl $(ECO_SOURCE).new/
	@cp -a tests/unit tests/models $(ECO_SOURCE).new/tests/
	@ln -s $(CURDIR)/tools $(CURDIR)/model $(ECO_SOURCE).new/
	@ln -s $(CURDIR)/tests/cases $(ECO_SOURCE).new/tests/
	patch -p1 -s -d $(ECO_SOURCE).new < $(ECO_PATCH)
	@if diff -r -q $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null 2>&1; then rm -rf $(ECO_SOURCE).new; \
	  else rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && echo "eco: sources patched"; fi

eco-gds: $(STAGE_DIR)/final.gds eco-source
	$(MAKE) --no-print-directory LEVEL=eco gds

endif
