# ------------------------------------------------------------------------------
# pdn.tcl  Core ring, cell grid and SRAM straps
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_stage scan

# ==============================================================================
# Supply connections
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core ring and cell grid
# ==============================================================================

# The ring sits in the 50 um gap between the pad row and the core, and takes
# its supply from the four VDD and four VSS pads. Its two loops are 5 um
# apart, the TopMetal2 space beside a line wider than 5 um over a run of more
# than 50 um (TM2.bR). A 2 um core offset keeps the outer loop 3 um from the
# pad row, because the ring generator cuts back a loop that runs within about
# half a micron of the pad cells' obstructions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 20 -spacings 5 \
  -core_offsets 2 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==============================================================================
# SRAM straps
# ==============================================================================

# The stock grid never reaches an SRAM, whose VDD!, VDDARRAY! and VSS! pins
# run upright on Metal4. Metal5 straps cross them and meet TopMetal1 above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

check_supply_pins

save_stage pdn
