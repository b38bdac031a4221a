# ------------------------------------------------------------------------------
# frogmouth_eco1.toml  Sign-off configuration of ECO 1, interrupt sources
# ------------------------------------------------------------------------------

include = ["signoff/frogmouth.limits.toml", "signoff/frogmouth_chip.toml"]
name    = "frogmouth_eco1"

# The patched copy of the RTL and testbench (make eco1-source)
design = "build/eco1/source/design.json"

[vars]
flow = "build/eco1/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ==============================================================================
# Frozen release
# ==============================================================================

# The ECO starts from the release's final database. Its fill cells are taken
# out so that new cells can be placed and the final stage fills the rows
# again. The check leaves fill out of its comparison, so no exception is
# listed.
[frozen]
start  = "build/flow/final.odb"
keep   = ["placement", "pins", "outline"]

# ==============================================================================
# Goals
# ==============================================================================

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0

# About 45 release nets gain or move a pin and about 25 are new, and the
# detailed router may move as many neighbours again (doc/eco1.rst, 3.4).
[[goal]]
figure = "nets_rerouted"
max    = 150
