include = ["signoff/bowsprit.limits.toml", "signoff/bowsprit-common.toml"]
design = "design.json"
patience = 15

# The design, built in build/flow from this checkout's RTL and scripts.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bowsprit.v"
def = "$flow/stages/final.def"
gds = "$flow/stages/final.gds"
