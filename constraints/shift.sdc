# ------------------------------------------------------------------------------
# shift.sdc  Scan shift constraints at 25 MHz
# ------------------------------------------------------------------------------

set mode       shift
set clk_period 40.0

# The flow reads a copy of this file from its results folder, so common.sdc
# is looked for in the checkout's constraints folder too.
set constraint_dir [file dirname [info script]]
if {![file exists [file join $constraint_dir common.sdc]]} {
  set constraint_dir constraints
}
source [file join $constraint_dir common.sdc]

# ==============================================================================
# Case analysis
# ==============================================================================

set test_mode_pin [get_pins u_core.u_tap.test_mode*/Q]

# Shift runs in test mode. scan_en is left free, so that its fan-out to
# every scan flop is timed at the shift clock, where the tester moves it.
# While scan_en is high the flops take SCD, and no functional path into a D
# pin can move. No case analysis can say so, since the kit's scan flops check
# D against the clock without a condition on SCE. Those paths, among them
# the SCK-to-core crossings, are therefore timed here and get hold repair
# in every stage from the clock tree on.
set_case_analysis 1 $test_mode_pin
