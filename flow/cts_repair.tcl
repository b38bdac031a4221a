# ------------------------------------------------------------------------------
# cts_repair.tcl  Timing repair in every mode after the clock tree
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/net_order.tcl

set ::clock_tree_built 1
open_scenes cts_tree
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
stage_report cts_tree_scenes

# ==============================================================================
# Timing repair
# ==============================================================================

# Setup and hold are repaired in every scene at once: each mode at the slow
# and fast corners. Shift-mode paths between SCK and the core clock and the
# scan paths from the DQ pads get their hold buffers here.
# The gate clones multiply the fan-out of each enable net (a bank of 130
# registers takes 17 gates), so slew and capacitance are repaired first.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 10

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

estimate_parasitics -placement
stage_report cts

# ==============================================================================
# Port register window
# ==============================================================================

# The reset synchronizer and the DQ input registers meet their port budgets
# only through the latency of the tree, so the stage stops if the tree has
# moved them out of that window.
set window [list \
  "rst_n setup"    [worst_slack -scenes slow -path_delay max -from [get_ports rst_n] -to [get_pins {u_core.u_reset.stage1*/D u_core.u_reset.stage1*/RESET_B}]] \
  "rst_n hold"     [worst_slack -scenes fast -path_delay min -from [get_ports rst_n] -to [get_pins {u_core.u_reset.stage1*/D u_core.u_reset.stage1*/RESET_B}]] \
  "DQ setup"       [worst_slack -scenes slow -path_delay max -from [get_ports site*_dq*] -to [get_pins u_core.u_site*.u_port.received*/D]] \
  "DQ hold"        [worst_slack -scenes fast -path_delay min -from [get_ports site*_dq*] -to [get_pins u_core.u_site*.u_port.received*/D]]]
foreach {check slack} $window {
  if {$slack < 0.0} {
    write_db $::env(FLOW_BUILD)/cts_failed.odb
    error "$check misses by $slack ns, so the port registers' clock latency must move"
  }
}

sort_unrouted_net_pins cts_repair
save_stage cts
