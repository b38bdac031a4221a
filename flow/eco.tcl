# ------------------------------------------------------------------------------
# eco.tcl  Hold and setup repair on the routed database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl

set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Slack is judged on the router's wires, with the same extraction rules as
# the final views.
extract_parasitics -ext_model_file $::env(RCX_RULES)
stage_report eco_start

# Slacks from find_timing_paths are in ns, as are these
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# ==============================================================================
# Procedures
# ==============================================================================

# Delay of each cell, slow and fast, into a small load, from the kit's tables
set delay_cells {}
foreach {name slow fast} $::env(ECO_DELAY_CELLS) {
  lappend delay_cells [list $name $slow $fast]
}

proc pin_setup_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -scenes slow -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The SRAMs' hold time is 0.8 ns at the slow corner and half that at the
# fast one, so a short path into an SRAM can miss hold at the slow corner
# alone, where repair_timing, which sizes its buffers at the fast corner,
# leaves it. Each pin that misses at either corner gets a delay cell of its
# own ahead of it, the shortest that covers the miss with 0.02 ns to spare,
# provided the pin's setup slack at the slow corner keeps the margin. Pins
# of one net that miss share their cell. Returns the number of cells.
proc insert_hold_cells {round} {
  global hold_margin setup_margin delay_cells
  set misses [dict create]
  foreach scene {slow fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin  [get_property $path endpoint]
      set name [get_full_name $pin]
      set need [expr {$hold_margin - [get_property $path slack]}]
      dict set pins $name $pin
      if {![dict exists $misses $name $scene] || [dict get $misses $name $scene] < $need} {
        dict set misses $name $scene $need
      }
    }
  }
  puts "eco: round $round, [dict size $misses] pins miss hold by the margin"

  set by_net      [dict create]
  set by_net_need [dict create]
  dict for {name needs} $misses {
    set iterm [sta::sta_to_db_pin [dict get $pins $name]]
    if {$iterm eq "" || $iterm eq "NULL"} {
      puts "eco: $name is a port and is left to the report"
      continue
    }
    set net [[$iterm getNet] getName]
    dict lappend by_net $net [dict get $pins $name]
    foreach scene {slow fast} {
      set need [expr {[dict exists $needs $scene] ? [dict get $needs $scene] : 0.0}]
      if {![dict exists $by_net_need $net $scene] || [dict get $by_net_need $net $scene] < $need} {
        dict set by_net_need $net $scene $need
      }
    }
  }

  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set count 0
  dict for {net loads} $by_net {
    set need_slow [dict get $by_net_need $net slow]
    set need_fast [dict get $by_net_need $net fast]
    set setup 1e9
    foreach pin $loads {
      set setup [expr {min($setup, [pin_setup_slack $pin])}]
    }
    foreach cell $delay_cells {
      lassign $cell chosen slow fast
      if {$slow >= $need_slow + 0.02 && $fast >= $need_fast + 0.02} {
        break
      }
    }
    if {$setup - $slow < $setup_margin} {
      puts [format "eco: left %s, setup would break (hold need %.3f / %.3f ns, setup %.3f ns)" \
              $net $need_slow $need_fast $setup]
      continue
    }
    set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
    set name eco_hold_${round}_$count
    insert_buffer -buffer_cell $chosen -net [get_nets $net] -load_pins $loads \
      -location [list [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s %s on %s for %d pins, need %.3f / %.3f ns, setup %.3f ns" $name $chosen \
            $net [llength $loads] $need_slow $need_fast $setup]
    incr count
  }
  return $count
}

# Legalizes the new and changed cells alone, then routes again every net
# that touches them
proc reroute_changed {before round} {
  global reports
  set block   [ord::get_db_block]
  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supply_pins

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: round $round, [llength $changed] cells changed, [dict size $nets] nets routed again"

  set_thread_count 2
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  set_thread_count $::env(NUM_CORES)
  file delete -force $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  if {[repair_antennas sg13g2_antennanp -iterations 3]} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
}

# ==============================================================================
# Rounds
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each round is judged on extracted wires. Setup is repaired by sizing and
# buffering where it misses, then hold by delay cells. A round that changes
# nothing ends the stage.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before [instance_masters]
  set setup  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0.02 -skip_last_gasp
  }
  set cells [insert_hold_cells $round]
  set changes 0
  dict for {name master} [instance_masters] {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      incr changes
    }
  }
  if {$changes == 0} {
    puts "eco: round $round changes nothing"
    break
  }
  reroute_changed $before $round
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  stage_report eco_round$round
}

puts "eco: [check_antennas -report_file $reports/eco_antennas.txt] nets break antenna rules"
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set stream [open $reports/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$violations > 0} {
  write_db $::env(FLOW_BUILD)/eco_failed.odb
  error "ECO routing left $violations violations, see $reports/eco_drc.rpt"
}

stage_report eco
save_stage eco
