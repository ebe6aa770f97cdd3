include = ["signoff/bowsprit.limits.toml", "signoff/bowsprit-common.toml"]
design = "design.json"
# The final netlist's workload run takes about an hour in sign-off's netlist
# simulation on the present machine, beyond the 20 minutes that patience 3
# gave there (runs/release-1.1-clean.rst). patience multiplies the time-outs.
patience = 12

# RELEASE 1.0
# The frozen design, built in build/flow from this checkout's RTL and scripts.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bowsprit.v"
def = "$flow/stages/final.def"
gds = "$flow/stages/final.gds"
