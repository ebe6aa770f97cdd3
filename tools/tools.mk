SYNTH    = gatesyn
PNR      = laypnr
SIM      = poppy
EQUIV    = eqcheck
THREADS ?= 6

SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
PNR_RUN   = $(PNR) -threads $(THREADS) -no_splash -exit
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version
