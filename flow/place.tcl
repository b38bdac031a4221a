# ------------------------------------------------------------------------------
# place.tcl  Global and detailed placement
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_stage pdn

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# ==============================================================================
# TDO flops beside the pad
# ==============================================================================

# TDO has half a TCK period, so its data and enable flops and their clock
# inverter are fixed first, at the core edge in the gap between FIFO2 and
# MAP2, the legal rows nearest the TDO pad.
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]
set halo  [expr {20 * $um}]

foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_site2[./]u_(fifo|map)[./]u_ram$} [$inst getName] -> kind]} {
    set sram($kind) [$inst getBBox]
  }
}
set gap_right [expr {[$sram(map) xMin] - $halo}]

set tdo_pad  [$block findInst u_pad_tap_tdo]
set flops    [lmap pin {c2p c2p_en} {[[[$tdo_pad findITerm $pin] getNet] getFirstOutput] getInst}]
set inverter [[[[[lindex $flops 0] findITerm CLK] getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv* [[$inverter getMaster] getName]]} {
  error "TDO flops are clocked by [$inverter getName], not an inverter"
}

# Fix a cell in the given row above the core edge, its right side at or
# left of the given x.
proc place_fixed {inst right level} {
  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSite]
    if {[$box yMin] != [[$block getCoreArea] yMin] + $level * [$site getHeight]} {
      continue
    }
    set x [expr {[$box xMin] + ($right - $width - [$box xMin]) / [$site getWidth] * [$site getWidth]}]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    place_inst -name [$inst getName] -orientation [$row getOrient] -status FIRM \
      -location [list [expr {double($x) / $um}] [expr {double([$box yMin]) / $um}]]
    return $x
  }
  error "no row holds [$inst getName] left of $right"
}

set left [place_fixed [lindex $flops 0] $gap_right 0]
place_fixed [lindex $flops 1] $gap_right 1
place_fixed $inverter $left 0

# ==============================================================================
# Reset synchronizer first stages beside the rst_n pad
# ==============================================================================

# rst_n changes 2 to 10 ns after a clk edge, so its path into the reset
# synchronizer's first stages must take longer than the tree's latency less
# about 2 ns at the slow corner (hold) and less than the latency less the
# uncertainty and setup time at the fast corner. The tree's latency grows
# 2.7 times from the fast corner to the slow one, cells about 2.1 times, and
# a wire hardly at all. Placed among the SPI logic, 2.3 mm of wire from the
# pad (run R35), the path could not meet both. Both stages are therefore
# fixed side by side in the free row nearest the pad's core pin, where the
# clock tree stage gives them a short branch of their own (cts_repair.tcl).
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_reset[./]stage1(_port)?\$} [$inst getName]]
      && [regexp {^sg13g2_s?dfrbpq_} [[$inst getMaster] getName]]} {
    lappend first_stages $inst
  }
}
if {[llength $first_stages] != 2} {
  error "expected the reset synchronizer's two first stages, found [llength $first_stages]"
}
set first_stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $first_stages]

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# True where the box lies clear of every hard placement blockage
proc clear_of_blockages {x0 y0 x1 y1} {
  foreach box $::hard_blockages {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

set pad_box [[[$block findInst u_pad_rst_n] findITerm p2c] getBBox]
set pad_x   [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y   [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set width   0
foreach inst $first_stages {
  incr width [[$inst getMaster] getWidth]
}
set best ""
foreach row [$block getRows] {
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set x     [expr {[$box xMin] + max(0, ($pad_x - $width / 2 - [$box xMin]) / $site * $site)}]
  if {$x + $width > [$box xMax]} {
    continue
  }
  if {![clear_of_blockages $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
    continue
  }
  set distance [expr {abs($x + $width / 2 - $pad_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pad_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best          [list $x [$box yMin] [$row getOrient]]
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no free row for the reset synchronizer's first stages"
}
lassign $best x y orient
foreach inst $first_stages {
  place_inst -name [$inst getName] -orientation $orient -status FIRM \
    -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]]
  incr x [[$inst getMaster] getWidth]
}
puts [format "place: reset first stages fixed %.0f um from the rst_n pad's core pin" [expr {double($best_distance) / $um}]]

# ==============================================================================
# Placement
# ==============================================================================

# Timing-driven placement stays off, because with scan flops on this kit the
# flow is known to work only without it.
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# One tie cell for each load, placed beside it
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

estimate_parasitics -placement
repair_design

# Setup repair on the placed wires, so that placement judges the logic and not
# the weak fanout trees that repair_design leaves. Hold waits for the clock tree.
repair_timing -setup -setup_margin 0.1 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

save_stage place
write_def $::env(FLOW_BUILD)/place.def
