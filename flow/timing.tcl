# ------------------------------------------------------------------------------
# timing.tcl  Stage figures on extracted wires in every scene
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl

set ::clock_tree_built 1
open_scenes $::env(TIMING_STAGE) $::env(TIMING_STAGE)
stage_report $::env(TIMING_STAGE)
