# ------------------------------------------------------------------------------
# figures.tcl  Timing, clock and area figures of a stage
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/electrical.tcl

# Latency of each register's active clock edge at one scene, midway between
# the early and late arrival, as a dict of timer pin to ns
proc clock_latencies {clock scene {pins {}}} {
  sta::worst_slack_cmd max
  if {$pins eq ""} {
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {![string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} {
        lappend pins $pin
      }
    }
  }
  set edge_time [[sta::find_clock $clock] time rise]
  set found [dict create]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
            && $path_scene eq $scene && $path_clock eq $clock} {
          lappend times [expr {([$path arrival] - $edge_time) * 1e9}]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      dict set found $pin \
        [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    }
  }
  return $found
}

# Mean, least and greatest of a latency dict
proc latency_spread {latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    return {0.0 0.0 0.0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Worst slack of the paths that match, or "none"
proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return none
  }
  format "%.3f" [get_property $path slack]
}

proc cell_areas {} {
  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 hold 0.0 clock 0.0 fill 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    if {![$master isCore]} {
      continue
    }
    if {[$master isFiller] || [regexp {^sg13g2_(decap|fill|antenna)} [$master getName]]} {
      dict set areas fill [expr {[dict get $areas fill] + $area}]
      continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {^(hold[0-9]+|eco_hold_.*)$} [$inst getName]]} {
      dict set areas hold [expr {[dict get $areas hold] + $area}]
    }
    if {[regexp {^clk(buf|load|dly)} [$inst getName]]} {
      dict set areas clock [expr {[dict get $areas clock] + $area}]
    }
  }
  return $areas
}

# ==============================================================================
# Stage report
# ==============================================================================

# Writes the figures of a stage to reports/STAGE.txt and its worst paths
# beside it. Port paths are named apart, since their slack rests on the
# latency of the registers that take them.
proc stage_report {stage} {
  set directory $::env(FLOW_BUILD)/reports
  file mkdir $directory
  set report [open $directory/$stage.txt w]
  set paths  $directory/${stage}_paths.txt

  set figures [list]
  lappend figures "setup WNS, slow"          [format "%.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
  lappend figures "setup TNS, slow"          [format "%.2f ns" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
  lappend figures "hold WNS, fast"           [format "%.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
  lappend figures "hold WNS, slow"           [format "%.3f ns" [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}]]
  set worst [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack -group_path_count 1] 0]
  lappend figures "worst setup endpoint"     [get_full_name [get_property $worst endpoint]]
  lappend figures "register setup, slow"     "[worst_slack -scenes slow -path_delay max -from [all_registers] -to [all_registers]] ns"
  set received [get_pins u_core.u_site*.u_port.received*/D]
  lappend figures "DQ input setup, slow"     "[worst_slack -scenes slow -path_delay max -from [get_ports site*_dq*] -to $received] ns"
  lappend figures "DQ input hold, fast"      "[worst_slack -scenes fast -path_delay min -from [get_ports site*_dq*] -to $received] ns"
  lappend figures "site output setup, slow"  "[worst_slack -scenes slow -path_delay max -to [get_ports {site*_dq* site*_ce_n site*_cle site*_ale site*_we_n site*_re_n}]] ns"
  # rst_n binds hold at the slow corner and setup at the fast one
  lappend figures "rst_n setup, fast"        "[worst_slack -scenes fast -path_delay max -from [get_ports rst_n] -to [get_pins {u_core.u_reset.stage1*/D u_core.u_reset.stage1*/RESET_B}]] ns"
  lappend figures "rst_n hold, slow"         "[worst_slack -scenes slow -path_delay min -from [get_ports rst_n] -to [get_pins {u_core.u_reset.stage1*/D u_core.u_reset.stage1*/RESET_B}]] ns"
  lappend figures "TDO setup, slow"          "[worst_slack -scenes slow -path_delay max -to [get_ports tap_tdo]] ns"
  lappend figures "irq setup, slow"          "[worst_slack -scenes slow -path_delay max -to [get_ports irq]] ns"
  # Clock gate enables, in every mode
  set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
  lappend figures "clock gates"              [llength $gates]
  if {[llength $gates]} {
    set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
    foreach mode $::env(TIMING_MODES) {
      set slow [scene_name $mode slow]
      set fast [scene_name $mode fast]
      if {$slow ni [get_scenes] || $fast ni [get_scenes]} {
        continue
      }
      lappend figures "gate enable, $mode"   "setup [worst_slack -scenes $slow -path_delay max -to $enables] ns, hold [worst_slack -scenes $fast -path_delay min -to $enables] ns"
    }
  }

  set misses [internal_electrical_violations]
  lappend figures "slew and cap misses"      "[llength $misses] internal pins[expr {[llength $misses] ? " ([lrange $misses 0 2] ...)" : ""}]"

  foreach scene {slow fast} {
    lassign [latency_spread [clock_latencies clk $scene]] mean low high
    lappend figures "clk latency, $scene"    [format "%.3f ns (%.3f to %.3f)" $mean $low $high]
    lappend figures "clk skew, $scene"       [format "%.3f ns" [expr {$high - $low}]]
    foreach {name pins} {"reset sync" u_core.u_reset.stage1*/CLK "DQ registers" u_core.u_site*.u_port.received*/CLK
                         "SRAM" u_core.*.u_ram/*CLK} {
      set latencies [clock_latencies clk $scene [get_pins $pins]]
      lassign [latency_spread $latencies] group_mean group_low group_high
      lappend figures "$name latency, $scene" [format "%.3f to %.3f ns" $group_low $group_high]
    }
  }
  foreach clock {spi_sck tap_tck} {
    lassign [latency_spread [clock_latencies $clock slow]] mean low high
    lappend figures "$clock latency, slow"   [format "%.3f ns (%.3f to %.3f)" $mean $low $high]
  }

  if {[llength [get_scenes]] > 2} {
    foreach {scene setup hold} [scene_slacks] {
      lappend figures "WNS setup / hold, $scene" [format "%.3f / %.3f ns" $setup $hold]
    }
  }

  set areas [cell_areas]
  set cells [dict get $areas cells]
  lappend figures "cell area"                [format "%.0f um2" $cells]
  lappend figures "clock buffer area"        [format "%.0f um2" [dict get $areas clock]]
  lappend figures "hold buffer area"         [format "%.0f um2 (%.2f%%)" [dict get $areas hold] [expr {100.0 * [dict get $areas hold] / $cells}]]
  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $um / $um}]
  lappend figures "utilization"              [format "%.1f%%" [expr {100.0 * ($cells + [dict get $areas macros]) / $core_area}]]

  puts $report "Stage $stage"
  foreach {name value} $figures {
    puts $report [format "  %-28s %s" $name $value]
    puts [format "figure: %-28s %s" $name $value]
  }
  close $report

  report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $paths
  report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $paths
  foreach target [list [get_ports tap_tdo] [get_pins {u_core.u_reset.stage1*/D u_core.u_reset.stage1*/RESET_B}] [get_pins u_core.u_site1.u_port.received*/D]] {
    report_checks -scenes slow -path_delay max -to $target -format full_clock_expanded >> $paths
  }
  foreach {scene check} {fast max slow min} {
    report_checks -scenes $scene -path_delay $check -from [get_ports rst_n] -to [get_pins {u_core.u_reset.stage1*/D u_core.u_reset.stage1*/RESET_B}] \
      -format full_clock_expanded >> $paths
  }
}
