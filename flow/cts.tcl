# ------------------------------------------------------------------------------
# cts.tcl  Clock trees, port register latency and timing repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/net_order.tcl
open_stage $::env(CTS_INPUT)

set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)

# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter
# of the platform's default clock wire. Long branches around the SRAMs are
# then timed as they will be routed.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# ==============================================================================
# Sinks kept off the trees
# ==============================================================================

# The TDO flops take TCK through one inverter straight from the pad. The
# inverter leaves the TCK net while the trees are built, so that neither it
# nor its two flops get a buffer.
set tck_net  [[[$block findInst u_pad_tap_tck] findITerm p2c] getNet]
set inverter [$block findInst u_core.u_tap.u_tck_inverter.u_cell]
if {$inverter eq "NULL" || [[$inverter findITerm A] getNet] ne $tck_net} {
  error "the TDO clock inverter is not on the TCK pad net"
}
[$inverter findITerm A] disconnect

# The tree builder would give the SRAM clock pins a tree of their own,
# balanced only roughly against the registers. They are taken off here and
# hung on the register tree below.
set clk_net    [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set sram_pins  [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_pins $inst $iterm
    $iterm disconnect
  }
}

# ==============================================================================
# Gate clones
# ==============================================================================

# A gate of the RTL clocks a whole register bank, up to 130 registers spread
# over a millimetre of a channel (run L20), so the subtree that the builder
# hangs below it arrives 0.4 to 1.0 ns after the gate, more for a large bank
# than a small one. Each gate is therefore cloned by position before the
# trees are built: its registers are halved along the longer side of their
# box until each group has at most CTS_GATE_GROUP registers and spans at most
# CTS_GATE_SPAN um, and each group gets a gate of its own at its centre, with
# the same clock, enable and test inputs. Every gated register is then one
# gate below a leaf of the root tree. Cloned gates are equivalent to one gate,
# and the registers keep their names.
#
# The kit has one size of gate, sg13g2_slgcp_1, and its output slew sets the
# clock slew at the registers. Groups of 8 within 100 um (run R17) put 2,921
# of 6,380 register clock pins over sign-off's 150 ps at the typical corner
# (worst 226.87 ps): on R17's routed database, read at the typical corner,
# the worst pin behind a gate of 8 was 0.248 ns, of 4 0.154 ns and of 3
# 0.105 ns, and the worst groups of 4 spanned close to 100 um. Each gate
# therefore drives its registers through a buffer of twice its drive (below).

proc load_box {loads} {
  set x0 {}
  foreach load $loads {
    lassign $load x y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc split_loads {loads} {
  lassign [load_box $loads] x0 y0 x1 y1
  set size $::env(CTS_GATE_GROUP)
  if {[llength $loads] <= $size && ($x1 - $x0) + ($y1 - $y0) <= $::env(CTS_GATE_SPAN) * $::um} {
    return [list $loads]
  }
  if {[llength $loads] == 1} {
    return [list $loads]
  }
  set index  [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -integer -index $index $loads]
  # Halves that are multiples of the group size where possible, so that
  # groups stay full
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set half   [expr {$groups > 1 ? ($groups / 2) * $size : [llength $loads] / 2}]
  set half   [expr {min($half, [llength $loads] - 1)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set groups [split_loads $loads]
  set number 0
  foreach group $groups {
    if {$number == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$number]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_clone_$number]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
    incr number
  }
}
puts "cts: [llength $gates] gates, $clones clones, [expr {[llength $gates] + $clones}] gates in all"

# Each gate drives its registers through a buffer of its own
# (CTS_GATE_BUFFER, sg13g2_buf_2, twice the gate's drive), placed at their
# centre. Clones of at most 4 registers within 80 um kept the gate's edge
# under sign-off's clock slew limit (run R19), but their 1,857 gates drew
# 3.45 mW more clock power at the functional workload than R17's 1,265 of
# at most 8, since each clone's clock pin toggles in every cycle, and so
# missed the functional power target. A buffer toggles only while its gate
# is open. Buffering only the large groups (run L25, 445 of 1,302 gates) put
# those groups a buffer later than the rest, and balancing them against the
# median took 695 delay cells; with every gate buffered it took 68.
estimate_parasitics -placement
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set loads {}
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set x [expr {double($sum_x) / [llength $loads] / $um}]
  set y [expr {double($sum_y) / [llength $loads] / $um}]
  insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name gatebuf_$gate_buffers -net_name gatenet_$gate_buffers
  incr gate_buffers
}
puts "cts: $gate_buffers gates drive their registers through a $::env(CTS_GATE_BUFFER)"

# The clones share their enable and test nets with the first gate, so those
# nets are repaired here. The test pin's net is constant in every mode, so
# its case analysis is lifted first, as in the scan stage; the constraints
# are read again once the tree is built.
unset_case_analysis [get_pins u_core.u_tap.test_mode*/Q]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Trees
# ==============================================================================

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. Dummy loads and the largest buffer are left out,
# which halves the tree's area for the same latency and skew.
# The roots are named, so that the builder takes each gate's clock pin as a
# sink and leaves the gate's own net, and its buffer's, as they are.
set sck_net [[[$block findInst u_pad_spi_sck] findITerm p2c] getNet]
clock_tree_synthesis \
  -clk_nets                      [list [$clk_net getName] [$tck_net getName] [$sck_net getName]] \
  -root_buf                      sg13g2_buf_16 \
  -buf_list                      {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  50 \
  -distance_between_buffers      150 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# The builder connects a cluster's sinks in an order that changes from run
# to run (flow/net_order.tcl).
sort_unrouted_net_pins cts

[$inverter findITerm A] connect $tck_net

# ==============================================================================
# SRAM clock pins
# ==============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM gets a buffer of its own, placed beside the leaf buffer nearest
# its clock pins and driven from that leaf's parent net. It then sits at the
# depth of the register leaves and adds almost no wire to the parent, whose
# other leaves would otherwise be delayed.
# A leaf below a clock gate is passed over, since an SRAM clock is never
# gated. The leaves of the free tree that drive gates count, so that an SRAM
# whose neighbours are all gated still finds a leaf nearby.
proc behind_gate {inst} {
  while {true} {
    set inst [clock_driver $inst]
    if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [expr {$inst ne "NULL" && [is_gate $inst]}]
    }
  }
}

set leaves [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]
      && ![behind_gate [$driver getInst]]} {
    dict set leaves [$driver getInst] 1
  }
}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]
      && ![behind_gate [$driver getInst]]} {
    dict set leaves [$driver getInst] 1
  }
}

set sram_buffer 0
dict for {sram iterms} $sram_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$sum_x / [llength $iterms]}]
  set pin_y [expr {$sum_y / [llength $iterms]}]

  set best ""
  foreach leaf [dict keys $leaves] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf parent with room for [$sram getName]"
  }

  set name   clkbuf_sram_$sram_buffer
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] on $name, beside [$best getName],\
        [format %.0f [expr {double($best_distance) / $um}]] um from its pins"
  incr sram_buffer
}

# ==============================================================================
# Free registers on the gates' tree
# ==============================================================================

# The builder puts the free registers on a tree of their own, which reached
# them about 1 ns before the gated ones (run L21's first tree) and took
# chains of four or five delay cells that the global routes slowed by
# another 0.15 ns. Each leaf buffer of free registers is hung instead on the
# nearest leaf net of the gates' tree with room for it, which puts it at the
# depth of a gate. Buffers of the old tree that are left without loads go.
proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set free_leaves [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  if {![behind_gate $buffer] && ![drives_gate [$iterm getNet]]} {
    dict set free_leaves $buffer 1
  }
}

set gate_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && ![dict exists $free_leaves $inst]
      && [drives_gate [[$inst findITerm X] getNet]] && ![behind_gate $inst]} {
    lappend gate_leaves $inst
  }
}

set rehung 0
foreach buffer [dict keys $free_leaves] {
  lassign [$buffer getLocation] buffer_x buffer_y
  set best ""
  foreach leaf $gate_leaves {
    set net [[$leaf findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$best findITerm X] getNet]
  incr rehung
}

set unloaded 0
set found    1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr unloaded
      set found 1
    }
  }
}
puts "cts: [dict size $free_leaves] free leaf buffers, $rehung hung on the gates' tree, $unloaded buffers without loads removed"
estimate_parasitics -placement

# ==============================================================================
# Registers far from their clock driver
# ==============================================================================

# Sink clustering can leave a register on an upper level of a tree, driven
# from a buffer on the far side of an SRAM (run R7: two crossbar flops 230 um
# below a level-8 buffer at the program SRAM's top edge, whose wire went
# round the SRAM, with 256 ps of clock slew at the typical corner against
# 150 ps). A register whose clock driver is over 100 um away with an SRAM
# between them gets a buffer of its own beside it, and so does one whose
# driver is over 200 um away: run R19 had a site 1 CAM register 364 um and a
# reset synchronizer stage 268 um from the level-4 buffer of the free tree
# that drove them, at 0.212 and 0.187 ns of clock slew read at the typical
# corner on its routed wires.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# True where the box spanned by two points overlaps an SRAM
proc across_sram {x0 y0 x1 y1} {
  foreach box $::sram_boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
      return 1
    }
  }
  return 0
}

set far_loads [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net    [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$iterm getInst] getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > 200 * $um || ($distance > 100 * $um && [across_sram $driver_x $driver_y $x $y])} {
    dict lappend far_loads [$net getName] [list $iterm $pin]
  }
}

estimate_parasitics -placement
# Each far register gets a buffer of its own: one buffer at the centre of
# three far registers of one net (run R21) sat 223 um from one of them,
# across the program SRAM, at 0.169 ns of clock slew read at the typical
# corner.
set near_buffers 0
dict for {net_name loads} $far_loads {
  foreach load $loads {
    lassign $load iterm pin
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins [list $pin] \
      -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
      -buffer_name clkbuf_near_$near_buffers -net_name clknet_near_$near_buffers
    puts "cts: [[$iterm getInst] getName] on $net_name gets clkbuf_near_$near_buffers"
    incr near_buffers
  }
}

# ==============================================================================
# TCK root
# ==============================================================================

# The TDO path has half a TCK period, and the TCK pad's falling delay grows
# with its load. The root buffer of the TAP tree is moved from the middle of
# its sinks to the pad and made small, so that the pad drives two short
# wires and two small inputs. The TDO flops drive the pad's own inputs, and
# the stronger flop gains 0.08 ns on that path.
set tck_pad  [[$block findInst u_pad_tap_tck] findITerm p2c]
# The builder may leave more than one root on the pad net: with gates in the
# TAP it gave the register tree a root of its own, an sg13g2_buf_16 370 um
# from the pad, whose wire and input put 0.91 ns on the pad and left TDO
# 0.125 ns short. The roots then share one small buffer at the pad.
set tck_roots {}
foreach iterm [$tck_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
    lappend tck_roots $iterm
  }
}
set core    [$block getCoreArea]
set pad_box [$tck_pad getBBox]
set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax])}]
if {[llength $tck_roots] == 1} {
  set tck_root [[lindex $tck_roots 0] getInst]
  $tck_root setLocation $x $y
  $tck_root setPlacementStatus PLACED
  $tck_root swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
} else {
  set pins [lmap iterm $tck_roots {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$tck_net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
    -buffer_name clkbuf_tck_pad -net_name clknet_tck_pad
  puts "cts: [llength $tck_roots] TCK roots behind one buffer at the pad"
}

set tdo_pad [$block findInst u_pad_tap_tdo]
foreach pin {c2p c2p_en} {
  set flop [[[$tdo_pad findITerm $pin] getNet] getFirstOutput]
  [$flop getInst] swapMaster [[ord::get_db] findMaster sg13g2_dfrbpq_2]
}

detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Clock fan-out
# ==============================================================================

# The kit's fan-out limit of 8 holds on clock nets too. The TCK tree, with
# its 64 sinks in two levels, left its root driving 16 buffers (run R9), so a
# clock net with more loads is split into groups of at most 8 by position,
# each behind a buffer of the driver's kind placed among its loads. Below a
# clock gate the buffers are sg13g2_buf_4.
estimate_parasitics -placement
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set gate_output [is_gate [$driver getInst]]
  if {!$gate_output && ([$net getSigType] ne "CLOCK" || ![string match clkbuf* [[$driver getInst] getName]])} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins  {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set split_cell [expr {$gate_output ? "sg13g2_buf_4" : [[[$driver getInst] getMaster] getName]}]
    insert_buffer -buffer_cell $split_cell -net [get_nets [$net getName]] \
      -load_pins $pins -location [list [expr {double($sum_x) / [llength $group] / $um}] \
                                       [expr {double($sum_y) / [llength $group] / $um}]] \
      -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers
    incr split_buffers
  }
  puts "cts: [$net getName] with [llength $loads] loads split in $groups"
}
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Constraints with the built tree
# ==============================================================================

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Late branches
# ==============================================================================

# Where the registers of a branch sit in a narrow channel between SRAMs, the
# builder can leave the branch's last buffer a millimetre from its leaves,
# which then arrive up to 0.5 ns late over that one resistive wire. Each
# round moves a buffer above every late leaf halfway between its own driver
# and its loads, so that the wire is shared between stages. The parent is
# moved first, and in later rounds the next buffer up.
set moved       [dict create]
set late_rounds 0
while {$late_rounds < 4} {
  set latencies [clock_latencies clk slow]
  lassign [latency_spread $latencies] mean low high
  puts [format "cts: clk latency %.3f to %.3f ns, mean %.3f ns" $low $high $mean]
  if {$high - $low < 0.45} {
    break
  }
  set round [dict create]
  dict for {pin latency} $latencies {
    if {$latency < $mean + 0.2} {
      continue
    }
    # A gate stays beside its registers, so a branch that is late below a
    # gate moves the buffer that feeds the gate.
    set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set buffer [clock_driver $buffer]
    while {$buffer ne "NULL" && ([is_gate $buffer] || [dict exists $moved $buffer])} {
      set buffer [clock_driver $buffer]
    }
    if {$buffer eq "NULL" || [dict exists $round $buffer] || ![string match clkbuf* [$buffer getName]]} {
      continue
    }
    lassign [[clock_driver $buffer] getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    $buffer setLocation [expr {($driver_x + $sum_x / $loads) / 2}] [expr {($driver_y + $sum_y / $loads) / 2}]
    dict set round $buffer 1
  }
  puts "cts: [dict size $round] buffers moved towards late leaves"
  set moved [dict merge $moved $round]
  detailed_placement
  estimate_parasitics -placement
  incr late_rounds
}

# ==============================================================================
# Gated and free leaves
# ==============================================================================

# The builder balances gated against free branches only coarsely, so the
# groups are balanced here (clock_balance.tcl).
set ::balance_added   0
set ::balance_removed 0
set ::balance_raised  0
for {set round 0} {$round < 5} {incr round} {
  set changed [balance_round $round 0.1 clkdly_balance]
  detailed_placement
  estimate_parasitics -placement
  if {$changed == 0} {
    break
  }
}
lassign [latency_spread [clock_latencies clk slow]] mean low high
puts [format "cts: %d gates raised a level, %d delay cells, clk latency %.3f to %.3f ns" \
        $::balance_raised [expr {$::balance_added - $::balance_removed}] $low $high]

# ==============================================================================
# SCK insertion delay
# ==============================================================================

# In scan shift SCK and the core clock come from one tester clock and every
# crossing between them is timed for hold. Delay cells between the SCK pad
# and its tree bring the mean SCK latency up to that of the core clock.
# Each adds about 0.2 ns at the slow corner, and each round adds fewer than
# the gap asks for, so that the latency approaches the core's from below.
# The cells sit at the root buffer, which still drives the tree, so that no
# delay cell drives the long wire from the pad.
set core_latency [lindex [latency_spread [clock_latencies clk slow]] 0]
set sck_pad      [[$block findInst u_pad_spi_sck] findITerm p2c]
foreach iterm [[$sck_pad getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set sck_at [lmap value [[$iterm getInst] getLocation] {expr {double($value) / $um}}]
  }
}
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set sck_delays   0
while {true} {
  set sck_latency [lindex [latency_spread [clock_latencies spi_sck slow]] 0]
  set missing     [expr {$core_latency - $sck_latency}]
  puts [format "cts: spi_sck latency %.3f ns, clk %.3f ns" $sck_latency $core_latency]
  if {$missing < 0.2 || $sck_delays >= 16} {
    break
  }
  for {set step 0} {$step < max(1, int($missing / 0.3))} {incr step} {
    set cell [odb::dbInst_create $block $delay_master clkdly_sck_$sck_delays]
    set net  [odb::dbNet_create $block clknet_sck_delay_$sck_delays]
    $net setSigType CLOCK
    set old  [$sck_pad getNet]
    $sck_pad disconnect
    $sck_pad connect $net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $old
    place_inst -name [$cell getName] -location $sck_at -status PLACED
    incr sck_delays
  }
  detailed_placement
  estimate_parasitics -placement
}

# ==============================================================================
# SRAM clocks
# ==============================================================================

# Every SRAM clock pin must reach the clk pad through buffers alone.
dict for {sram iterms} $sram_pins {
  foreach iterm $iterms {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [is_gate [$driver getInst]] || [behind_gate [$driver getInst]]} {
      error "SRAM clock pin [$sram getName]/[[$iterm getMTerm] getName] is not on the free clock tree"
    }
  }
}

sort_unrouted_net_pins cts
stage_report cts_tree
save_stage cts_tree
