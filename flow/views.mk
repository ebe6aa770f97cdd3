# HAND-OFF VIEWS
# GDS, netlist, abstract LEF, Liberty and SPEF at each corner and the SDC of
# each mode, from the final layout, for the integration of the chip, with the
# pinout and a checksum list of them all. Logs and working copies stay in a
# folder beside the views.
VIEW_DIR     = $(BUILD)/views
VIEW_WORK    = $(BUILD)/views_run
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func bist shift
VIEW_THREADS = 2
TYP_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(foreach m,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ  = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

# Capacitance scale of each corner's SPEF and Liberty views. The kit's
# extraction rules are nominal, and sign-off's extraction takes 12% more
# capacitance at the slow corner and 12% less at the fast one. The views keep
# the same margins.
VIEW_CAPACITANCE_slow = 1.12
VIEW_CAPACITANCE_typ  = 1
VIEW_CAPACITANCE_fast = 0.88

# The files of each mode, as sign-off reads them.
VIEW_SDC_func  = constraints/func.sdc constraints/func_static.sdc
VIEW_SDC_bist  = constraints/bist.sdc
VIEW_SDC_shift = constraints/shift.sdc

VIEW_FILES = $(DESIGN_TOP).gds $(DESIGN_TOP).v $(DESIGN_TOP).lef pinout.rst \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib $(DESIGN_TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode).sdc)
VIEW_PATHS = $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
export VIEW_DIR VIEW_WORK VIEW_CORNERS
$(VIEW_PATHS) $(VIEW_DIR)/$(DESIGN_TOP).sha256: private THREADS = $(VIEW_THREADS)

.PHONY: views pinout pinout-bad views-readback views-readback-bad
views: $(VIEW_DIR)/$(DESIGN_TOP).sha256

$(VIEW_DIR)/$(DESIGN_TOP).sha256: $(VIEW_PATHS)
	cd $(VIEW_DIR) && sha256sum $(VIEW_FILES) > $(notdir $@)
	@ls $(VIEW_DIR)

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(STAGE_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_TOP).v: $(STAGE_DIR)/final.def
	@mkdir -p $(VIEW_DIR)
	cp $(STAGE_DIR)/final.v $@

# One session a corner writes its Liberty and SPEF views, and the typical
# one the abstract LEF.
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib $(VIEW_DIR)/$(DESIGN_TOP)_%.spef: $(STAGE_DIR)/$(FINAL_STAGE).odb flow/14_views.tcl \
    flow/constraints.tcl flow/views.mk $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_CAPACITANCE=$(VIEW_CAPACITANCE_$*) FINAL_STAGE=$(FINAL_STAGE) \
	  $(PNR_RUN) -log $(VIEW_WORK)/views_$*.log flow/14_views.tcl > /dev/null 2>&1 || \
	  (grep -E 'STAGE FAIL|Error|ERROR' $(VIEW_WORK)/views_$*.log | head -20; tail -5 $(VIEW_WORK)/views_$*.log; exit 1)
	@grep -E '^views:' $(VIEW_WORK)/views_$*.log

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_DIR)/$(DESIGN_TOP)_typ.lib
	@test -s $@ || { echo "views: the typical session wrote no $@"; exit 1; }

# The SDC of a mode is its constraint files in sign-off's order. The views
# are of the routed layout, so its clocks are propagated.
define view_sdc
$(VIEW_DIR)/$(DESIGN_TOP)_$(1).sdc: $(VIEW_SDC_$(1))
	@mkdir -p $(VIEW_DIR)
	cat $(VIEW_SDC_$(1)) > $$@
	printf '\n# ROUTED LAYOUT\nset_propagated_clock [all_clocks]\n' >> $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# PINOUT
# The committed pinout must equal the one rebuilt from the final DEF, or the
# views stop. The check must fail on the altered copy kept under tests.
PINOUT_RUN = $(PYTHON) flow/pinout.py $(STAGE_DIR)/final.def --lef $(PAD_LEF)
PINOUT_BAD = tests/cases/pinout_bad/pinout.rst

pinout: $(STAGE_DIR)/final.def
	$(PINOUT_RUN) --output doc/pinout.rst

$(VIEW_DIR)/pinout.rst: $(STAGE_DIR)/final.def flow/pinout.py doc/pinout.rst
	@mkdir -p $(VIEW_DIR)
	$(PINOUT_RUN) --output $@ --check doc/pinout.rst

pinout-bad: $(STAGE_DIR)/final.def
	@mkdir -p $(VIEW_WORK)
	@! $(PINOUT_RUN) --check $(PINOUT_BAD) > $(VIEW_WORK)/pinout_bad.log
	@grep -E '^pinout: .* differs' $(VIEW_WORK)/pinout_bad.log
	@echo "bad case pinout: the altered table is found"

# READ-BACK
# New sessions load the abstract LEF and the Liberty views against the
# pinout's ports, then time the netlist with its SPEF and each mode's SDC at
# slow (setup) and fast (hold). The port check must fail on the altered
# pinout, which renames a port.
# On the layout of a0a7fd3 the worst slacks came within 25 ps of sign-off's
# for hold and for port paths, and within 75 ps for setup between registers,
# where the views are the pessimistic side. The router's extraction gives
# short signal nets about 4% more capacitance than sign-off's extraction.
READBACK_DIR = $(BUILD)/views_readback
READBACK_RUN = $(PNR_RUN) -log $(READBACK_DIR)/$(1).log flow/views_readback.tcl > /dev/null 2>&1
$(READBACK_DIR)/%.summary views-readback-bad: private THREADS = $(VIEW_THREADS)

views-readback: $(READBACK_DIR)/load.summary $(foreach mode,$(VIEW_MODES),$(READBACK_DIR)/$(mode).summary)
	@cat $^ | tee $(READBACK_DIR)/summary.txt

$(READBACK_DIR)/load.summary: $(VIEW_DIR)/$(DESIGN_TOP).sha256 flow/views_readback.tcl
	@mkdir -p $(READBACK_DIR)
	READBACK_MODE=load PINOUT=doc/pinout.rst READBACK_DIR=$(READBACK_DIR) $(call READBACK_RUN,load) || \
	  (grep -E 'READBACK FAIL|Error|ERROR' $(READBACK_DIR)/load.log | head -20; exit 1)
	@grep '^readback:' $(READBACK_DIR)/load.log > $@

$(READBACK_DIR)/%.summary: $(VIEW_DIR)/$(DESIGN_TOP).sha256 flow/views_readback.tcl
	@mkdir -p $(READBACK_DIR)
	READBACK_MODE=$* PINOUT=doc/pinout.rst READBACK_DIR=$(READBACK_DIR) $(call READBACK_RUN,$*) || \
	  (grep -E 'READBACK FAIL|Error|ERROR' $(READBACK_DIR)/$*.log | head -20; exit 1)
	@grep '^readback:' $(READBACK_DIR)/$*.log > $@

views-readback-bad: $(VIEW_DIR)/$(DESIGN_TOP).sha256 flow/views_readback.tcl $(PINOUT_BAD)
	@mkdir -p $(READBACK_DIR)
	@! READBACK_MODE=load PINOUT=$(PINOUT_BAD) READBACK_DIR=$(READBACK_DIR) $(call READBACK_RUN,load_bad)
	@grep 'READBACK FAIL: .* ports differ' $(READBACK_DIR)/load_bad.log
	@echo "bad case read-back: the renamed port is found"
