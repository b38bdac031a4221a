# ------------------------------------------------------------------------------
# frogmouth.toml  Sign-off configuration of the chip
# ------------------------------------------------------------------------------

include = ["signoff/frogmouth.limits.toml", "signoff/frogmouth_chip.toml"]
design  = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"
