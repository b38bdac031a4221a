# ------------------------------------------------------------------------------
# final.tcl  Filler cells, supply connections and final views
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl

set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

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

# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage final
write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells [concat bondpad_70x70 $::env(FINAL_FILL_CELLS)] $::env(FLOW_BUILD)/final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/final.spef
}
stage_report final
