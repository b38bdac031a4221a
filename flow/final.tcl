# ------------------------------------------------------------------------------
# final.tcl  Filler cells, supply connections and final views
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl

set ::clock_tree_built 1
open_scenes eco

# ==============================================================================
# Filler cells
# ==============================================================================

filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose

global_connect
check_supply_pins

# ==============================================================================
# Views
# ==============================================================================

# The wires are extracted from the saved database in a session of their
# own, since extraction drops the router's patches.
save_stage final
write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells [concat bondpad_70x70 $::env(FINAL_FILL_CELLS)] $::env(FLOW_BUILD)/final.v
