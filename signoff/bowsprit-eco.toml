include = ["signoff/bowsprit.limits.toml", "signoff/bowsprit-common.toml"]
design = "eco/design.json"
patience = 15

# RELEASE 1.1
# A functional ECO on the finished layout of the frozen design, built in
# build/eco from a copy of the sources with the patch in eco/ applied.
[vars]
flow = "build/eco/flow"

[files]
synth = "$flow/synth/bowsprit.v"
def = "$flow/stages/final.def"
gds = "$flow/stages/final.gds"

[frozen]
start = "build/flow/stages/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold20292", "hold20315", "u_core.u_jtag_tap._300_", "u_core.u_jtag_tap._301_", "u_core.u_jtag_tap._302_",
          "u_core.u_jtag_tap._303_", "u_core.u_jtag_tap._304_", "spare_g*_flop"]
reason = "the seven start cells are the old version-bit logic of IDCODE and its two hold buffers, which drive nothing after the patch and are swept; the spare flip-flops are new, with their clock pin tied low, and no clock reaches them"
