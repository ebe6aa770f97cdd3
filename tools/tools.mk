SYNTH    = gatesyn
PNR      = laypnr
SIM      = poppy
EQUIV    = eqcheck
THREADS ?= 6

SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
PNR_RUN   = $(PNR) -threads $(THREADS) -no_splash -exit
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version

# The router's own options and its routing check, sourced by the routing stages.
ROUTER_HOOK = tools/router.tcl
export ROUTER_HOOK

# EQUIVALENCE
# The netlist after scan is compared in functional mode: the scan enable is
# held low and the scan outputs are tied low in a copy, as in the RTL.
EQUIV_RUN           = tools/equiv.sh
EQUIV_CLOCKS        = clk sample_clk tck
EQUIV_CONSTANTS     = scan_en=0
EQUIV_TIED_PORTS    = scan_out
EQUIV_DROPPED_CELLS = bondpad_70x70 sg13g2_Corner $(IO_FILLERS)
EQUIV_WALL_S        = 1200
export EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_TIED_PORTS EQUIV_DROPPED_CELLS EQUIV_WALL_S

# TOOL CHECK
# CI stops here by name when a tool is missing.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
