# ------------------------------------------------------------------------------
# views_model.tcl  Liberty timing model of the chip at one corner
# ------------------------------------------------------------------------------

# Each corner is modelled in a session of its own, with only that corner's
# Liberty and parasitics. With slow and fast loaded together, the model
# written for the fast scene came out near the slow delays (TDO 3.8 ns
# against 1.7 ns).
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEWS_SPEF)

# ==============================================================================
# Model
# ==============================================================================

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name frogmouth $::env(VIEWS_MODEL)
