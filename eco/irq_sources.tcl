# ------------------------------------------------------------------------------
# irq_sources.tcl  ECO 1 logic patch on the release database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/routing.tcl

set ::clock_tree_built 1
open_scenes start start

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
stage_report eco1_start

# ==============================================================================
# Registers of the release by their RTL names
# ==============================================================================

# Yosys names a flop after its register, with escaped brackets and a cell
# suffix, such as u_core.u_config.irq$_DFF_PN0_.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name in the start database"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc output_of {name} {
  pin_net [register $name] Q
}

# ==============================================================================
# Start
# ==============================================================================

# New cells need free rows, so the fill cells go and the final stage puts
# them back. Every other cell stays where it is.
remove_fillers

set_routing_adjustments [concat $::env(ROUTE_SRAM_ADJUSTMENTS) $::env(ECO_SRAM_ADJUSTMENTS)]

# A trial of this patch on R13's routed database sent the enable nets across
# the program SRAM on Metal5 and TopMetal1, and its detailed routing took 24
# passes to come down to two shorts there, against the SRAM's supply shapes.
# The SRAM's outline is closed from Metal4 up for the
# patch's global routes, so that its new nets run round the SRAM's ends. The
# release's wires over the SRAM stay as they are.
set program_ram [[$block findInst u_core.u_sequencer.u_program.u_ram] getBBox]
set program_ram_um [lmap value [list [$program_ram xMin] [$program_ram yMin] [$program_ram xMax] [$program_ram yMax]] {
  expr {double($value) / $dbu}
}]
foreach layer $::env(ECO1_CLOSED_LAYERS) {
  set_global_routing_region_adjustment $program_ram_um -layer $layer -adjustment 1.0
}
set_thread_count $::env(NUM_CORES)
global_route -start_incremental

set irq_flop [register u_core.u_config.irq]
set log_net  [pin_net $irq_flop D]
set old_data {}
foreach bit {0 1 2} {
  set flop [register u_core.u_config.reg_rdata\[$bit\]]
  lappend old_data [pin_net $flop D]
}

# Nets that are new or lost a pin are routed again from their guides. A net
# that only gained a pin keeps its wires, and detailed routing adds the
# branch, so that the release's long nets across the program SRAM stay
# where they are.
set changed_nets [dict create]
set rerouted_nets [dict create]
proc touch {net {moved 0}} {
  dict set ::changed_nets [$net getName] $net
  if {$moved || [$net getWire] eq "NULL"} {
    dict set ::rerouted_nets [$net getName] $net
  }
}

# ==============================================================================
# Patch cells
# ==============================================================================

# Each entry is a cell, its name after eco1_, the register it is placed
# beside, and its pins. A pin names a release register's output (@NAME), a
# release net (%NAME, set above) or a new net, made on first use.
set nets [dict create log $log_net \
                      old_data0 [lindex $old_data 0] \
                      old_data1 [lindex $old_data 1] \
                      old_data2 [lindex $old_data 2]]

set patch {
  sg13g2_nor4_1   address_high_zero   u_core.u_spi.reg_req
    {A @u_core.u_spi.reg_addr[15] B @u_core.u_spi.reg_addr[14] C @u_core.u_spi.reg_addr[13] D @u_core.u_spi.reg_addr[12] Y address_high_zero}
  sg13g2_nor4_1   address_middle_zero u_core.u_spi.reg_req
    {A @u_core.u_spi.reg_addr[11] B @u_core.u_spi.reg_addr[10] C @u_core.u_spi.reg_addr[9] D @u_core.u_spi.reg_addr[8] Y address_middle_zero}
  sg13g2_nor4_1   address_low_zero    u_core.u_spi.reg_req
    {A @u_core.u_spi.reg_addr[7] B @u_core.u_spi.reg_addr[6] C @u_core.u_spi.reg_addr[5] D @u_core.u_spi.reg_addr[4] Y address_low_zero}
  sg13g2_nand4_1  write_upper_n       u_core.u_spi.reg_req
    {A address_high_zero B address_middle_zero C address_low_zero D @u_core.u_spi.reg_req Y write_upper_n}
  sg13g2_nand4_1  write_lower_n       u_core.u_spi.reg_req
    {A @u_core.u_spi.reg_addr[3] B @u_core.u_spi.reg_addr[1] C @u_core.u_spi.reg_addr[0] D @u_core.u_spi.reg_write Y write_lower_n}
  sg13g2_nor3_1   enable_write        u_core.u_spi.reg_req
    {A write_upper_n B write_lower_n C @u_core.u_spi.reg_addr[2] Y enable_write}

  sg13g2_inv_1    write_data0_n       u_core.u_config.reg_rdata[1]
    {A @u_core.u_spi.reg_wdata[0] Y write_data0_n}
  sg13g2_mux2_1   enable_next0        u_core.u_config.reg_rdata[1]
    {A0 enable0_n A1 write_data0_n S enable_write X enable_next0}
  sg13g2_mux2_1   enable_next1        u_core.u_config.reg_rdata[1]
    {A0 enable1 A1 @u_core.u_spi.reg_wdata[1] S enable_write X enable_next1}
  sg13g2_mux2_1   enable_next2        u_core.u_config.reg_rdata[1]
    {A0 enable2 A1 @u_core.u_spi.reg_wdata[2] S enable_write X enable_next2}
  sg13g2_inv_1    enable0             u_core.u_config.reg_rdata[1]
    {A enable0_n Y enable0}

  sg13g2_nand2_1  select_high_n       u_core.u_config.select_register[3]
    {A @u_core.u_config.select_register[3] B @u_core.u_config.select_register[1] Y select_high_n}
  sg13g2_nor3_2   select_high         u_core.u_config.select_register[3]
    {A select_high_n B @u_core.u_config.select_register[4] C @u_core.u_config.select_register[2] Y select_high}
  sg13g2_and4_1   read_enable         u_core.u_config.local_ready
    {A select_high B @u_core.u_config.select_lane[0] C @u_core.u_config.select_register_space D @u_core.u_config.local_ready X read_enable}
  sg13g2_a21o_1   read_data0          u_core.u_config.reg_rdata[0]
    {A1 read_enable A2 enable0 B1 %old_data0 X read_data0}
  sg13g2_a21o_1   read_data1          u_core.u_config.reg_rdata[1]
    {A1 read_enable A2 enable1 B1 %old_data1 X read_data1}
  sg13g2_a21o_1   read_data2          u_core.u_config.reg_rdata[2]
    {A1 read_enable A2 enable2 B1 %old_data2 X read_data2}

  sg13g2_or4_1    cam_overflow_any    u_core.u_config.irq
    {A @u_core.u_config.status_held[20] B @u_core.u_config.status_held[21] C @u_core.u_config.status_held[22] D @u_core.u_config.status_held[23] X cam_overflow_any}
  sg13g2_a22oi_1  irq_other_n         u_core.u_config.irq
    {A1 @u_core.u_config.status_held[1] A2 enable1 B1 cam_overflow_any B2 enable2 Y irq_other_n}
  sg13g2_nand2_1  irq_log_n           u_core.u_config.irq
    {A %log B enable0 Y irq_log_n}
  sg13g2_nand2_1  irq_next            u_core.u_config.irq
    {A irq_log_n B irq_other_n Y irq_next}
}

# The enable register, as the patched RTL's synthesis names its flops. Bit 0
# resets to 1, so it is held inverted behind a reset to 0, as Yosys maps it.
# The database escapes brackets in names, as it does for the release's flops;
# run E3 named them bare, and the parasitics of their pins went unread.
set enable_flops {
  u_core.u_config.irq_enable[0]$_DFFE_PN1P_ enable_next0 enable0_n
  u_core.u_config.irq_enable[1]$_DFFE_PN0P_ enable_next1 enable1
  u_core.u_config.irq_enable[2]$_DFFE_PN0P_ enable_next2 enable2
}

# A register's output is tapped on the copy that the release's buffers make
# nearest the new cell. A tap more than ECO1_TAP_SPAN um from that copy's
# nearest pin gets a buffer beside that pin: run R13's first trial tapped
# select_lane[0] on its flop's own net across the die, and the 0.23 pF
# branch took 0.46 ns off every register read through that flop.
proc register_copies {name} {
  set found {}
  set queue [list [output_of $name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set output [$cell findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc nearest_pin {net x y} {
  set best {}
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  list $best [expr {$best_distance / double($::dbu)}]
}

# Loads that count against the kit's fanout limit of 8: diodes do not
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc nearest_load {net x y} {
  set best ""
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

# A copy is tapped only while it has room under the fanout limit. Run E4
# tapped four copies that already had 8 loads. Where no copy has room
# (reg_addr[6] drives 8 loads on its one net), the tap buffer takes over the
# load nearest the patch, so the copy keeps its count.
set max_fanout 8
set tap_buffers [dict create]
proc register_tap {name anchor} {
  lassign [[register $anchor] getLocation] x y
  set best ""
  set best_distance 1e18
  set full ""
  set full_distance 1e18
  foreach net [register_copies $name] {
    lassign [nearest_pin $net $x $y] at distance
    if {[net_loads $net] < $::max_fanout || [dict exists $::tap_buffers [$net getName]]} {
      if {$distance < $best_distance} {
        set best $net
        set best_at $at
        set best_distance $distance
      }
    } elseif {$distance < $full_distance} {
      set full $net
      set full_distance $distance
    }
  }
  if {$best ne "" && $best_distance <= $::env(ECO1_TAP_SPAN)
      && ![dict exists $::tap_buffers [$best getName]]} {
    return $best
  }
  if {$best eq ""} {
    set best $full
    set best_distance $full_distance
    set moved [nearest_load $full $x $y]
    set best_at [[$moved getInst] getLocation]
  } else {
    set moved ""
  }
  if {![dict exists $::tap_buffers [$best getName]]} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] eco1_tap_[dict size $::tap_buffers]]
    set output [odb::dbNet_create $::block [$buffer getName]_net]
    [$buffer findITerm X] connect $output
    if {$moved ne ""} {
      $moved disconnect
      $moved connect $output
      puts [format "eco1: %s has no copy with room, so eco1_tap_%d takes over %s/%s" \
              [$best getName] [dict size $::tap_buffers] [[$moved getInst] getName] [[$moved getMTerm] getName]]
    }
    [$buffer findITerm A] connect $best
    $buffer setLocation {*}$best_at
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    touch $best [expr {$moved ne ""}]
    touch $output
    dict set ::tap_buffers [$best getName] $output
    puts [format "eco1: %s tapped by a buffer %.0f um from %s" [$best getName] $best_distance $anchor]
  }
  dict get $::tap_buffers [$best getName]
}

proc patch_net {name {anchor ""}} {
  if {[string index $name 0] eq "@"} {
    return [register_tap [string range $name 1 end] $anchor]
  }
  if {[string index $name 0] eq "%"} {
    return [dict get $::nets [string range $name 1 end]]
  }
  # Nets are named apart from the cells, since a netlist cannot give a
  # net and an instance one name
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block eco1_${name}_net]
  }
  dict get $::nets $name
}

proc place_beside {inst anchor} {
  $inst setLocation {*}[[register $anchor] getLocation]
  $inst setPlacementStatus PLACED
}

set new_cells {}
foreach {master name anchor pins} $patch {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_$name]
  foreach {pin net} $pins {
    set net [patch_net $net $anchor]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  place_beside $inst $anchor
  lappend new_cells $inst
}

set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set new_flops {}
foreach {name next output} $enable_flops {
  set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm D] connect [patch_net $next]
  [$inst findITerm Q] connect [patch_net $output]
  touch [patch_net $next]
  touch [patch_net $output]
  place_beside $inst u_core.u_config.reg_rdata\[1\]
  lappend new_cells $inst
  lappend new_flops $inst
}

# The release's D inputs move to the patch outputs
[$irq_flop findITerm D] disconnect
[$irq_flop findITerm D] connect [patch_net irq_next]
touch $log_net 1
foreach bit {0 1 2} {
  set flop [register u_core.u_config.reg_rdata\[$bit\]]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect [patch_net read_data$bit]
  touch [lindex $old_data $bit] 1
}
puts "eco1: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# ==============================================================================
# Placement
# ==============================================================================

# Every release cell is locked, so the legalizer moves only the new cells
# from their anchors into the nearest free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco1: %-44s %-16s at %8.2f %8.2f um" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ==============================================================================
# Clock, reset and scan enable
# ==============================================================================

# The kit's fan-out limit of 8 holds on the clock, reset and scan-enable
# trees, so each new flop takes the nearest net of the right tree that
# still has room. A tree is the irq flop's net and every net that buffers
# join to it, so that no inverter or clock gate lies between.
proc tree_nets {pin} {
  set net [pin_net $::irq_flop $pin]
  set root $net
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
      break
    }
    set root [[lindex $inputs 0] getNet]
  }
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc loads {net} {
  expr {[llength [$net getITerms]] - 1}
}

proc nearest_with_room {nets inst pin_name} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach net $nets {
    if {[loads $net] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne $pin_name} {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no $pin_name net with room for [$inst getName]"
  }
  list $best [expr {$best_distance / double($::dbu)}]
}

set trees [dict create CLK [tree_nets CLK] RESET_B [tree_nets RESET_B] SCE [tree_nets SCE]]
foreach inst $new_flops {
  foreach pin {CLK RESET_B SCE} {
    lassign [nearest_with_room [dict get $trees $pin] $inst $pin] net distance
    [$inst findITerm $pin] connect $net
    touch $net
    puts [format "eco1: %s/%s on %s (%d loads), %.0f um from its nearest load" \
            [$inst getName] $pin [$net getName] [loads $net] $distance]
  }
}

# ==============================================================================
# Scan chains
# ==============================================================================

# A chain is walked back from each flop's scan input through buffers, delay
# cells and the lockup latch to the flop before it. Each new flop joins the
# shortest chain, between two core-clock flops where it adds the least wire,
# so that the chains stay within one flop of each other.
set core_flops [dict create]
foreach net [dict get $trees CLK] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      dict set core_flops [[$iterm getInst] getName] 1
    }
  }
}

proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
      return $cell
    }
    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] < 1 || ![regexp {^sg13g2_(buf|dlygate|dllrq|inv)} [[$cell getMaster] getName]]} {
      return ""
    }
    set data [lsearch -inline -regexp [lmap iterm $inputs {[$iterm getMTerm] getName}] {^(A|D)$}]
    set net [[$cell findITerm $data] getNet]
  }
  return ""
}

proc chains {} {
  set next [dict create]
  set has_source [dict create]
  set flops {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    lappend flops $inst
    set source [scan_source $inst]
    if {$source ne ""} {
      dict set next [$source getName] $inst
      dict set has_source [$inst getName] 1
    }
  }
  set found {}
  foreach inst $flops {
    if {[dict exists $has_source [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    # Flops on no chain have a tied scan input and stand alone here
    if {[llength $chain] > 1} {
      lappend found $chain
    }
  }
  return [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $found]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach inst $new_flops {
  set found [chains]
  set shortest [llength [lindex $found 0]]
  set at [centre $inst]
  set best ""
  set best_added 1e18
  foreach chain $found {
    if {[llength $chain] > $shortest} {
      break
    }
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set before [lindex $chain $i]
      set after  [lindex $chain [expr {$i + 1}]]
      if {![dict exists $core_flops [$before getName]] || ![dict exists $core_flops [$after getName]]} {
        continue
      }
      set added [expr {[gap [centre $before] $at] + [gap $at [centre $after]] - [gap [centre $before] [centre $after]]}]
      if {$added < $best_added} {
        set best [list $chain $i]
        set best_added $added
      }
    }
  }
  lassign $best chain best
  set after [lindex $chain [expr {$best + 1}]]
  set link [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  [$inst findITerm SCD] connect $link
  [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
  touch $link 1
  puts [format "eco1: %s joins a chain of %d flops after %s, %.0f um added" [$inst getName] \
          [llength $chain] [[lindex $chain $best] getName] [expr {$best_added / double($dbu)}]]
}
puts "eco1: chains of [lmap chain [chains] {llength $chain}] flops, the new ones included in each"

# ==============================================================================
# Diodes
# ==============================================================================

# Each gate on a net that is routed again from its guides, and whose pins
# span more than ECO_DIODE_SPAN um, gets a diode beside it, as in the flow's
# ECO rounds, since the register file lies on both sides of the program SRAM
# and the enable and select nets cross it. A net that only gained a pin
# keeps its wires and gets a branch.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
dict for {name net} $rerouted_nets {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $::env(ECO_DIODE_SPAN)} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || [[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master eco1_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$cell getLocation]
    $diode setPlacementStatus PLACED
    lappend new_cells $diode
    incr diodes
  }
  puts [format "eco1: %s spans %.0f um" $name $span]
}

# A long release net that only gains a pin keeps its wires, but detailed
# routing can move its trunk onto Metal5 while it connects the new pin. In
# runs E2 to E5 that broke the antenna rule on four such nets, each over
# 400 um, and the diode repair of E5's first ECO round then shorted against
# the program SRAM's supply on Metal4. Each gate of such a net with pins over
# ECO1_TAP_DIODE_SPAN um apart gets its diode here, unless the release gave
# the net one for each gate already.
dict for {name net} $changed_nets {
  if {[dict exists $rerouted_nets $name] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set gates {}
  set present 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_antennanp"} {
      incr present
    } elseif {[$iterm isInputSignal] && ![$master isBlock]} {
      lappend gates $iterm
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $::env(ECO1_TAP_DIODE_SPAN) || $present >= [llength $gates]} {
    continue
  }
  foreach iterm $gates {
    set diode [odb::dbInst_create $block $diode_master eco1_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    lappend new_cells $diode
    incr diodes
  }
  puts [format "eco1: %s gains a pin and spans %.0f um, %d diodes" $name $span [llength $gates]]
}
puts "eco1: $diodes diodes beside patch gates"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

# ==============================================================================
# Global route
# ==============================================================================

# Only the nets whose pins changed lose their wires. The patch is judged
# here: the stage stops on any overflow, before detailed routing.
dict for {name net} $rerouted_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [dict size $changed_nets] nets changed, [dict size $rerouted_nets] of them routed again\
      from their guides, [llength $new_cells] cells added"
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
set overflow 0
if {[file exists $reports/eco1_congestion.rpt]} {
  set stream [open $reports/eco1_congestion.rpt]
  set overflow [regexp -all {violation type} [read $stream]]
  close $stream
}
puts "eco1: global route, $overflow congested edges"

# Guide length of each net routed again, by layer, and the part over the
# program SRAM, where release 1.0's rerouted nets broke antenna rules on
# TopMetal1 and shorted against the SRAM's supply shapes
dict for {name net} $rerouted_nets {
  set lengths [dict create]
  set over_ram 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict incr lengths $layer [expr {int($length)}]
    if {[$box xMax] > [$program_ram xMin] && [$box xMin] < [$program_ram xMax]
        && [$box yMax] > [$program_ram yMin] && [$box yMin] < [$program_ram yMax]} {
      set over_ram [expr {$over_ram + $length}]
    }
  }
  puts [format "eco1: guides of %-40s %s, %.0f um over the program SRAM" $name $lengths $over_ram]
}
if {$overflow > 0} {
  write_db $::env(FLOW_BUILD)/patch_failed.odb
  error "eco1: global routing of the patch overflows, see $reports/eco1_congestion.rpt"
}

# ==============================================================================
# The release's wires for detailed routing
# ==============================================================================

# The release's wires stay where they are. E6 left them ROUTED, and detailed
# routing then moved 82 nets next to the patch's own routes, 17 of them clock
# nets, to clear its markers. Every net that keeps its wires is made FIXED
# here, which the router neither rips up nor writes back. eco/patch_route.tcl
# routes the patch, sets them ROUTED again and compares each wire with the
# one it had here, which patch_kept.txt holds.
source [file join [file dirname [file normalize [info script]]] wire_type.tcl]

# The router checks no FIXED wire against a cell, since both are fixed for
# it, so a release wire on Metal1 across a new cell's pins would stay there
# unseen: run E7 left 12 such shorts (among them net4669 across the new
# irq_enable[2] flop, and _02995_ across a diode on map_wdata[2]), which
# sign-off's routing and LVS checks found. A release net with Metal1 within
# the layer's spacing of a new cell therefore stays ROUTED, freed for the
# router from the start.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set halo [$metal1 getSpacing]
set cell_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set region [list [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 0}]] \
                 [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 1}]] \
                 [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 2}]] \
                 [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 3}]]]
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set freed [open $::env(FLOW_BUILD)/patch_freed_start.txt w]
set freed_names [dict create]
set freed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set across {}
  foreach shape [wire_layer_boxes [$net getWire] $metal1] {
    if {![overlaps $shape $region]} {
      continue
    }
    foreach cell_box $cell_boxes inst $new_cells {
      if {[overlaps $shape $cell_box]} {
        lappend across [$inst getName]
      }
    }
  }
  if {[llength $across]} {
    puts $freed [list [$net getName] 0]
    dict set freed_names [$net getName] 0
    incr freed_nets
    puts "eco1: [$net getName] has Metal1 across [lsort -unique $across], so it stays ROUTED"
  }
}
close $freed
puts "eco1: $freed_nets release nets with Metal1 across new cells stay ROUTED"

set kept [open $::env(FLOW_BUILD)/patch_kept.txt w]
set kept_nets 0
set kept_changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $changed_nets [$net getName]]} {
    # A changed net that still has wires gets its new branch from the
    # router, so it stays ROUTED.
    incr kept_changed
    continue
  }
  if {[dict exists $freed_names [$net getName]]} {
    continue
  }
  if {[wire_types [$net getWire]] ne "ROUTED"} {
    error "eco1: [$net getName] has wire types [wire_types [$net getWire]]"
  }
  puts $kept [list [$net getName] [wire_encoding [$net getWire]]]
  set_wire_type $net FIXED
  incr kept_nets
}
close $kept
puts "eco1: $kept_nets nets keep their wires as FIXED, $kept_changed changed nets keep theirs as ROUTED"

save_stage patch_groute
