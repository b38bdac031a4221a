# ------------------------------------------------------------------------------
# common.sdc  Clocks, port budgets and crossings for every mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name spi_sck -period 40.0        [get_ports spi_sck]
create_clock -name tap_tck -period 50.0        [get_ports tap_tck]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk spi_sck}]

# TDO has half a TCK period, and the TCK pad's falling delay grows with the
# board's edge (0.68 ns at 0.2 ns, 1.21 ns at 1 ns). The board must therefore
# drive TCK with edges of 0.2 ns or faster, and that edge is timed here.
set_input_transition 0.2 [get_ports tap_tck]

# ==============================================================================
# Core clock: site ports, reset, scan enable and interrupt
# ==============================================================================

# Site ports
set site_inputs  [get_ports {site*_dq[*] site*_rb_n}]
set site_outputs [get_ports {site*_dq[*] site*_ce_n site*_cle site*_ale site*_we_n site*_re_n}]

set_driving_cell -lib_cell sg13g2_buf_8 $site_inputs
set_load         10.0                   $site_outputs

set_input_delay  -clock clk -max 10.0 $site_inputs
set_input_delay  -clock clk -min  2.0 $site_inputs
set_output_delay -clock clk -max  8.0 $site_outputs
set_output_delay -clock clk -min  0.0 $site_outputs

# Reset and scan enable
set board_controls [get_ports {rst_n scan_en}]

set_driving_cell -lib_cell sg13g2_buf_8 $board_controls

set_input_delay -clock clk -max 10.0 $board_controls
set_input_delay -clock clk -min  2.0 $board_controls

# The host reads irq as a level and no board budget is given for it, so it
# must be valid at the pad within the core cycle that sets it.
set_load         10.0                  [get_ports irq]
set_output_delay -clock clk -max 0.0   [get_ports irq]
set_output_delay -clock clk -min 0.0   [get_ports irq]

# ==============================================================================
# SPI clock
# ==============================================================================

set spi_inputs [get_ports {spi_cs_n spi_mosi}]

set_driving_cell -lib_cell sg13g2_buf_8 $spi_inputs
set_load         10.0                   [get_ports spi_miso]

set_input_delay  -clock spi_sck -max 16.0 $spi_inputs
set_input_delay  -clock spi_sck -min  0.0 $spi_inputs
set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# ==============================================================================
# TAP clock
# ==============================================================================

set tap_inputs [get_ports {tap_tms tap_tdi}]

set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_load         3.0                    [get_ports tap_tdo]

set_input_delay  -clock tap_tck -max 20.0 $tap_inputs
set_input_delay  -clock tap_tck -min  0.0 $tap_inputs
set_output_delay -clock tap_tck -max 20.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -min  0.0 [get_ports tap_tdo]

# ==============================================================================
# Exceptions
# ==============================================================================

set crossing_delay 10.0

# TCK is asynchronous to the core clock in every mode. The MBIST request, its
# acknowledge and the running, done and refused flags cross through two-flop
# synchronizers, the core reset reaches the TAP through a reset synchronizer,
# and the fail bits and cycle count are held while the captured done reads 1,
# so each crossing is bounded to one core cycle and its hold is not checked.
set_max_delay  $crossing_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay  $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

# In shift, rst_n bypasses the core's synchronizer and reaches the TAP's copy
# of the core reset, whose release is taken again through two TCK flops. The
# bound is the board's 10 ns after a clk edge plus one core cycle.
set_max_delay  [expr {10.0 + $crossing_delay}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks tap_tck]

# tap_trst_n has no clock at the board, which releases it with TMS high, so
# the TAP stays in Test-Logic-Reset whichever TCK edge first sees the release.
# Its delay to the TAP flops is bounded and its removal is not checked.
set_max_delay  $crossing_delay -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# The host samples MISO only from edge 33 of a frame and ignores it once
# spi_cs_n rises, so the output enable that spi_cs_n drives has two SCK
# cycles. Its pad drives 10 pF, which leaves no room within one.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path 1 -hold  -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# In scan shift the core clock and SCK come from one tester clock and every
# path is timed in one cycle of it, the chains moving on every edge.
if {$mode ne "shift"} {

  # SCK is asynchronous to the core clock outside shift. Requests and
  # acknowledges are toggles through two-flop synchronizers, and address,
  # data and response wait in hold registers behind them, so each crossing
  # is bounded to one core cycle and its hold is not checked.
  set_max_delay  $crossing_delay -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
  set_max_delay  $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
  set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

  # rst_n clears the SCK logic directly. That logic is stopped at the release,
  # or idle until spi_cs_n rises when the reset fell in mid-frame, so the
  # bound is the board's 10 ns plus one core cycle.
  set_max_delay  [expr {10.0 + $crossing_delay}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks spi_sck]

  # Port registers load and sample only on the even bus phase, which the
  # testbench asserts, so every site port path has two core cycles.
  set_multicycle_path 2 -setup -from $site_inputs
  set_multicycle_path 1 -hold  -from $site_inputs
  set_multicycle_path 2 -setup -to   $site_outputs
  set_multicycle_path 1 -hold  -to   $site_outputs
}
