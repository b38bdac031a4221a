# ------------------------------------------------------------------------------
# rc_correlation.tcl  Wire estimate against extraction on a routed database
# ------------------------------------------------------------------------------

set database $::env(RC_DB)
set work     $::env(RC_WORK)
set step     $::env(RC_STEP)
file mkdir $work

# Copy of a SPEF with its capacitance unit scaled, as the sign-off corners
# carry it. Resistance is the same at every corner.
proc scaled_spef {source target scale} {
  set in  [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

proc read_slow_libraries {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# ==============================================================================
# Extraction as at sign-off
# ==============================================================================

if {$step eq "extract"} {
  read_db $database

  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set cut [$tech findLayer $layer]
    puts [format "rc: %-8s %6.2f ohm in the database, %6.2f set" $layer [$cut getResistance] $ohms]
    $cut setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/typical.spef
  scaled_spef $work/typical.spef $work/slow.spef 1.12
  scaled_spef $work/typical.spef $work/fast.spef 0.88

  # The fit reads each net's wire length by layer from the routed DEF
  write_def $work/routed.def
}

# ==============================================================================
# Estimate on global routes
# ==============================================================================

# The routed database is routed again globally, with the route stage's
# layers and capacity adjustments, and each table is then estimated on the
# same guides.
if {$step eq "estimate"} {
  read_slow_libraries
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  source $::env(FLOW_DIR)/routing.tcl
  set_routing_adjustments $::env(ROUTE_SRAM_ADJUSTMENTS)
  set_thread_count 4
  global_route -congestion_iterations 15 -allow_congestion

  # A table sets only the layers it names, so the tables are read in the
  # order given and the kit's own table must come first.
  foreach table $::env(RC_TABLES) {
    source $table
    set name [file rootname [file tail $table]]
    estimate_parasitics -global_routing -spef_file $work/estimate_$name.spef
    puts "rc: estimate with $table written"
  }
}

# ==============================================================================
# Setup slack at one corner
# ==============================================================================

# One corner is loaded, and the SPEF is read before and after the
# constraints, in the order the sign-off timing uses.
if {$step eq "timing"} {
  set spef $::env(RC_SPEF)
  read_slow_libraries
  read_db $database
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef

  set_cmd_units -time ns -capacitance fF -resistance kohm
  set report $work/timing_[file rootname [file tail $spef]].txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
  report_tns >> $report
  report_wns >> $report
  puts [format "rc: %s worst setup slack %.3f ns" $spef [sta::worst_slack -max]]
}
