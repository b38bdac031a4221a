# ------------------------------------------------------------------------------
# eco.tcl  Hold and setup repair on the routed database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/hold_cells.tcl

set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Slack is judged on the router's wires, with the same extraction rules as
# the final views. Extraction fills the database, and the timer takes the
# wires only from a SPEF, read for each corner.
proc load_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(FLOW_BUILD)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

load_extracted eco_start
stage_report eco_start

# ==============================================================================
# Procedures
# ==============================================================================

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

  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  set_thread_count $::env(NUM_CORES)
  file delete -force $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# ==============================================================================
# Rounds
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each round is judged on extracted wires. The resizer works inside an
# incremental global route, which it keeps up to date for the nets it
# changes: slew and capacitance are repaired first, then setup by sizing and
# buffering, then hold by delay cells. Pin swaps, clones and buffer removal
# are left out, since they change a net's pins on cells whose master stays
# the same, and a wire kept on such a net stops the router (DRT-1010). A round that changes nothing ends
# the stage.
set rerouted 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before [instance_masters]
  set_thread_count 2
  global_route -start_incremental
  repair_design
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0.0} {
    repair_timing -setup -setup_margin 0.02 -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal
  }
  insert_hold_cells $round
  set changes 0
  dict for {name master} [instance_masters] {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      incr changes
    }
  }
  if {$changes == 0} {
    global_route -end_incremental
    puts "eco: round $round changes nothing"
    break
  }
  reroute_changed $before $round
  set rerouted 1
  load_extracted eco_round$round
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

# Extraction drops the router's patches from the database in memory, so a
# stage that changed nothing keeps the routed database as it was written.
# After a reroute the database is saved from memory after extraction, and
# so has lost its patches: an open item of the stage.
if {$rerouted} {
  save_stage eco
} else {
  file copy -force $::env(FLOW_BUILD)/route.odb $::env(FLOW_BUILD)/eco.odb
}
