# ------------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched in placement order
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_stage place

set db    [ord::get_db]
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)

proc centre {inst} {
  set box [$inst getBBox]
  set um  [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
}

proc port_pad {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no pad cell on $port_name"
}

# ==============================================================================
# Chain ends and scan enable
# ==============================================================================

# Chain 2K enters at siteK_dq[0] and leaves at siteK_dq[2], chain 2K+1 uses
# siteK_dq[1] and siteK_dq[3]. A chain ends on the A1 pin of the kit mux in
# front of its output pad, which the RTL ties low.
set select_nets {}
for {set site 0} {$site < 4} {incr site} {
  foreach lane {0 1} {
    set chain   [expr {2 * $site + $lane}]
    set in_pad  [port_pad "site${site}_dq\[$lane\]"]
    set out_pad [port_pad "site${site}_dq\[[expr {$lane + 2}]\]"]
    set mux     [[[[$out_pad findITerm c2p] getNet] getFirstOutput] getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      error "[$out_pad getName] is driven by [$mux getName], not a scan pad mux"
    }
    set chain_side($chain) $site
    set scan_in($chain)    [[$in_pad findITerm p2c] getNet]
    set scan_out($chain)   [$mux findITerm A1]
    set in_at($chain)      [centre $in_pad]
    set out_at($chain)     [centre $out_pad]
    lappend select_nets [[$mux findITerm S] getNet]
  }
}

# The pad muxes select on test_mode AND scan_en. The scan flops shift on the
# same net, so scan_en alone never disturbs function.
if {[llength [lsort -unique $select_nets]] != 1} {
  error "the scan pad muxes select on different nets"
}
set scan_enable [lindex $select_nets 0]
puts "stitch: scan enable [$scan_enable getName] from\
      [[[$scan_enable getFirstOutput] getInst] getName]"

# ==============================================================================
# Clock domains
# ==============================================================================

# Follow a clock net back through buffers, delay cells, inverters and clock
# gates to the port of its pad.
proc clock_port {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad*               { return [[[$inst findITerm pad] getNet] getName] }
      sg13g2_buf_* -
      sg13g2_dlygate* -
      sg13g2_inv_*                { set net [[$inst findITerm A] getNet] }
      sg13g2_*lgcp_*              { set net [[$inst findITerm CLK] getNet] }
      default                     { error "clock net [$net getName] is driven by $master" }
    }
  }
}

# ==============================================================================
# Scan flops and exclusions
# ==============================================================================

# The TAP stays out because it runs on TCK and holds the test-mode bit, which
# shifting would clear. A synchronizer's first stage stays out because a chain
# must not end on it or pass through it. Excluded flops go back to the plain
# flop of the same function, so the TDO flops regain their clock-to-output
# time. Only the synchronizers name a register stage1 or stage1_port. Registers are
# matched by instance or output net, since synthesis renames some instances.
set tap_pattern  {^u_core\.u_tap\.}
set sync_pattern {^u_core\..*\.stage1(_port)?(\$|$)}

set flops    {}
set excluded {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name   [$inst getName]
  set output [[$inst findITerm Q] getNet]
  set output [expr {$output eq "NULL" ? "" : [$output getName]}]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq "tap_tck" || [regexp $tap_pattern $name]} {
    lappend excluded [list $inst "TAP register, clocked from tap_tck"]
  } elseif {[regexp $sync_pattern $name] || [regexp $sync_pattern $output]} {
    lappend excluded [list $inst "synchronizer first stage, clocked from $domain"]
  } elseif {$domain in {clk spi_sck}} {
    lappend flops [list $inst $domain {*}[centre $inst]]
  } else {
    error "$name is clocked from $domain"
  }
}

proc plain_flop {inst} {
  set name   [$inst getName]
  set master [[ord::get_db] findMaster [string map {sg13g2_sdf sg13g2_df} [[$inst getMaster] getName]]]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set origin [$inst getLocation]
  foreach pin {CLK D RESET_B Q} {
    set nets($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach pin {CLK D RESET_B Q} {
    if {$nets($pin) ne "NULL"} {
      [$flop findITerm $pin] connect $nets($pin)
    }
  }
  $flop setOrient $orient
  $flop setLocation {*}$origin
  $flop setPlacementStatus $status
}

foreach item $excluded {
  lassign $item inst reason
  puts "stitch: excluded [$inst getName], $reason"
  plain_flop $inst
}

# ==============================================================================
# Chain assignment
# ==============================================================================

# Flops are sorted by their angle about the core centre and that order is cut
# into eight arcs, one for each chain, so that every chain gets the same count
# to within one flop. Each side owns two arcs, one for each of its chains. The
# cuts are rotated by the median of their offsets from the diagonals and side
# midlines, which moves the fewest flops away from the side nearest them. The
# SCK flops all join the arc that holds their mean position and take the place
# of as many core flops, so that a single chain crosses between the domains.
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $um}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $um}]

proc angle {point} {
  lassign $point x y
  set degrees [expr {atan2($y - $::centre_y, $x - $::centre_x) * 45.0 / atan(1.0)}]
  expr {$degrees < -45.0 ? $degrees + 360.0 : $degrees}
}

proc mean_point {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 2]}]
    set sum_y [expr {$sum_y + [lindex $flop 3]}]
  }
  list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

set sck_flops [lsearch -all -inline -index 1 $flops spi_sck]
set by_angle  {}
foreach flop [lsearch -all -inline -index 1 $flops clk] {
  lappend by_angle [list {*}$flop [angle [lrange $flop 2 3]]]
}
set by_angle [lsort -real -index 4 $by_angle]
set count    [llength $by_angle]
set total    [llength $flops]
set sck_arc  [expr {[llength $sck_flops] ? int(([angle [mean_point $sck_flops]] + 45.0) / 45.0) % 8 : -1}]

set offsets {}
set first   0
set below   0
for {set arc 0} {$arc < 8} {incr arc} {
  set size($arc)  [expr {$total / 8 + ($arc < $total % 8)}]
  set start($arc) $first
  if {$arc == $sck_arc} {
    incr size($arc) [expr {-[llength $sck_flops]}]
  }
  while {$below < $count && [lindex $by_angle $below 4] < -45.0 + 45.0 * $arc} {
    incr below
  }
  lappend offsets [expr {$below - $first}]
  incr first $size($arc)
}
set rotation [lindex [lsort -integer $offsets] 3]

for {set arc 0} {$arc < 8} {incr arc} {
  set members($arc) [expr {$arc == $sck_arc ? $sck_flops : {}}]
  for {set i 0} {$i < $size($arc)} {incr i} {
    set index [expr {($rotation + $start($arc) + $i) % $count}]
    lappend members($arc) [lrange [lindex $by_angle $index] 0 3]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Arcs run counterclockwise from the south-east diagonal. Of each side's two
# arcs, a chain takes the one that lies nearer its own pads.
foreach {site arc_pair} {0 {2 3} 1 {0 1} 2 {6 7} 3 {4 5}} {
  set even [expr {2 * $site}]
  set odd  [expr {$even + 1}]
  lassign $arc_pair arc_a arc_b
  set point_a [mean_point $members($arc_a)]
  set point_b [mean_point $members($arc_b)]
  set straight [expr {[distance $point_a $in_at($even)] + [distance $point_a $out_at($even)] +
                      [distance $point_b $in_at($odd)]  + [distance $point_b $out_at($odd)]}]
  set crossed  [expr {[distance $point_b $in_at($even)] + [distance $point_b $out_at($even)] +
                      [distance $point_a $in_at($odd)]  + [distance $point_a $out_at($odd)]}]
  if {$straight <= $crossed} {
    set chain_flops($even) $members($arc_a)
    set chain_flops($odd)  $members($arc_b)
  } else {
    set chain_flops($even) $members($arc_b)
    set chain_flops($odd)  $members($arc_a)
  }
}

# ==============================================================================
# Chain order
# ==============================================================================

# Each chain is walked in bands parallel to its side. Consecutive bands run in
# opposite directions, the first from the end nearer the input pad, and one
# band is added where needed so that the last ends nearer the output pad.
# Bands are about sqrt(3 A / n) deep for n flops in an area A, the strip width
# that gives the shortest expected walk through scattered points. SCK and core
# flops are walked as two segments, core first, so a chain crosses domains at
# most once. The input pad is timed against clk, and the kit's scan flops
# check SCD whatever SCE holds, so in function an SCK flop at the head would
# take a pad input through the 10 ns clk-to-SCK bound. At the tail the output
# mux, held by case analysis, stops the path from the last flop.
set core_box [list [expr {[$core xMin] / double($um)}] [expr {[$core yMin] / double($um)}] \
                   [expr {[$core xMax] / double($um)}] [expr {[$core yMax] / double($um)}]]

# Position along side 0 to 3 (north, east, south, west) and depth from it
proc side_frame {site point} {
  lassign $::core_box left bottom right top
  lassign $point x y
  switch $site {
    0 { list $x [expr {$top - $y}] }
    1 { list $y [expr {$right - $x}] }
    2 { list $x [expr {$y - $bottom}] }
    3 { list $y [expr {$x - $left}] }
  }
}

proc walk {flops site from to} {
  if {[llength $flops] == 0} {
    return {}
  }
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[side_frame $site [lrange $flop 2 3]]]
  }
  set along [lsort -real [lmap point $points {lindex $point 1}]]
  set depth [lsort -real [lmap point $points {lindex $point 2}]]
  set along_low  [lindex $along 0]
  set along_high [lindex $along end]
  set depth_low  [lindex $depth 0]
  set depth_span [expr {max([lindex $depth end] - $depth_low, 1.0)}]
  set area       [expr {$depth_span * max($along_high - $along_low, 1.0)}]

  set bands  [expr {max(1, round($depth_span / sqrt(3.0 * $area / [llength $points])))}]
  set rising [expr {abs($from - $along_low) <= abs($from - $along_high)}]
  set ends_high [expr {$bands % 2 ? $rising : !$rising}]
  if {$ends_high != (abs($to - $along_high) < abs($to - $along_low))} {
    incr bands
  }
  set height [expr {$depth_span / $bands}]

  set keyed {}
  foreach point $points {
    lassign $point flop position level
    set band [expr {min($bands - 1, int(($level - $depth_low) / $height))}]
    set key  [expr {($band % 2 == 0) == $rising ? $position : -$position}]
    lappend keyed [list $band $key $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc wire_length {start flops end} {
  set length 0.0
  set last   $start
  foreach flop $flops {
    set here   [lrange $flop 2 3]
    set length [expr {$length + [distance $last $here]}]
    set last   $here
  }
  expr {$length + [distance $last $end]}
}

for {set chain 0} {$chain < 8} {incr chain} {
  set site $chain_side($chain)
  set from [lindex [side_frame $site $in_at($chain)] 0]
  set to   [lindex [side_frame $site $out_at($chain)] 0]
  set core_part [lsearch -all -inline -index 1 $chain_flops($chain) clk]
  set sck_part  [lsearch -all -inline -index 1 $chain_flops($chain) spi_sck]

  set head [walk $core_part $site $from $to]
  set turn $from
  if {[llength $head]} {
    set turn [lindex [side_frame $site [lrange [lindex $head end] 2 3]] 0]
  }
  set chain_order($chain) [concat $head [walk $sck_part $site $turn $to]]
  set best [wire_length $in_at($chain) $chain_order($chain) $out_at($chain)]
  set by_name   [lsort -index 0 [lmap flop $chain_flops($chain) {lreplace $flop 0 0 [[lindex $flop 0] getName]}]]
  set unordered [wire_length $in_at($chain) $by_name $out_at($chain)]
  puts [format "stitch: chain %d  %4d flops (%d on spi_sck)  %8.0f um in placement order, %8.0f um by name" \
          $chain [llength $chain_order($chain)] [llength $sck_part] $best $unordered]
}

# ==============================================================================
# Stitching
# ==============================================================================

# A lockup latch is open while the launching clock is low, so the next domain
# samples the value launched one edge earlier whichever clock arrives first.
set latch_master [$db findMaster sg13g2_dllrq_1]
lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]

proc place_at {inst point} {
  $inst setLocation {*}[lmap value $point {expr {round($value * $::um)}}]
  $inst setPlacementStatus PLACED
}

set latches 0
for {set chain 0} {$chain < 8} {incr chain} {
  set previous        $scan_in($chain)
  set previous_domain ""
  foreach flop $chain_order($chain) {
    lassign $flop inst domain x y
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master u_scan_lockup_$chain]
      set tie   [odb::dbInst_create $block $tie_master u_scan_lockup_${chain}_tie]
      set high  [odb::dbNet_create $block scan_lockup_${chain}_high]
      set held  [odb::dbNet_create $block scan_lockup_$chain]
      [$tie findITerm $tie_port] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $held
      place_at $latch $previous_point
      place_at $tie $previous_point
      puts "stitch: chain $chain lockup latch from $previous_domain to $domain"
      incr latches
      set previous $held
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous        [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_clock  [[$inst findITerm CLK] getNet]
    set previous_point  [list $x $y]
  }

  # The tie cell in front of the mux has no other load
  set tie_net [$scan_out($chain) getNet]
  $scan_out($chain) disconnect
  $scan_out($chain) connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "stitch: $total flops in 8 chains, [llength $excluded] flops excluded, $latches lockup latches"

# ==============================================================================
# Repair and legalization
# ==============================================================================

# Function holds the scan enable at 0 by case analysis, so repair would see a
# constant and leave its thousands of loads on one gate. Both are freed here.
unset_case_analysis [get_pins u_core.u_tap.test_mode*/Q]
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

global_connect
check_supply_pins

save_stage stitch
write_verilog -remove_cells {bondpad_70x70} $::env(FLOW_BUILD)/stitch.v
