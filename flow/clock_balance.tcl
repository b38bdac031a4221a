# ------------------------------------------------------------------------------
# clock_balance.tcl  Latency balancing of gated and free clock groups
# ------------------------------------------------------------------------------

# A group is the registers behind one gate, or the free registers on one
# leaf net. A group more than the tolerance early gets delay cells
# (sg13g2_dlygate4sd1_1, about 0.2 ns each with one input as its load) in
# front of its gate, or in front of the leaf buffer of free registers whose
# leaf net clocks nothing else, since a delay cell in front of three free
# registers takes 0.4 to 0.5 ns. A group more than the tolerance late loses
# the delay cell next to it, and a gate more than 0.15 ns late takes its
# clock one level higher. The clock tree stage balances on placement
# estimates and the route stage again on global routes, where a gate is no
# longer raised, since its new wire from the parent is routed only then.

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Clock stage in front of a buffer or a gate
proc clock_driver {inst} {
  set input [expr {[is_gate $inst] ? "CLK" : "A"}]
  set driver [[[$inst findITerm $input] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# Gate of a register's clock, or the leaf net of a free register
proc clock_group {iterm} {
  set net [$iterm getNet]
  set leaf $net
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list free $leaf]
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [list gate $inst]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list free $leaf]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc group_latencies {} {
  set groups [dict create]
  dict for {pin latency} [clock_latencies clk slow] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [clock_group $iterm] $latency
  }
  return $groups
}

proc group_driver {kind object} {
  set net [expr {$kind eq "gate" ? [[$object findITerm CLK] getNet] : $object}]
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

proc only_free_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc is_delay_cell {inst} {
  expr {$inst ne "NULL" && [string match clkdly_balance_* [$inst getName]]
        || $inst ne "NULL" && [string match clkdly_route_* [$inst getName]]}
}

# One round against the median gated group. Returns the number of groups
# changed. Removed delay cells go after the round's insertions, since
# insert_buffer refuses the estimate that an odb edit leaves (EST-0104).
proc balance_round {round tolerance prefix {raise 1}} {
  set groups [group_latencies]
  set means  {}
  dict for {group latencies} $groups {
    if {[lindex $group 0] eq "gate"} {
      lappend means [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
  }
  set target [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
  puts [format "balance: round %d, %d groups, gated median %.3f ns" $round [dict size $groups] $target]

  set changed  0
  set removals {}
  dict for {group latencies} $groups {
    lassign $group kind object
    set mean   [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set driver [group_driver $kind $object]
    set delay  $driver
    if {$kind eq "free" && $delay ne "NULL" && ![is_delay_cell $delay] && [only_free_loads $object]} {
      set delay [clock_driver $delay]
    }
    if {$mean > $target + $tolerance && [is_delay_cell $delay]} {
      lappend removals $delay
      incr changed
    } elseif {$raise && $kind eq "gate" && $mean > $target + 0.15} {
      set clock  [$object findITerm CLK]
      set leaf   [[$clock getNet] getFirstOutput]
      if {$leaf eq "NULL" || ![string match clkbuf* [[$leaf getInst] getName]]} {
        continue
      }
      set parent [[[$leaf getInst] findITerm A] getNet]
      if {[llength [$parent getITerms]] > 8} {
        continue
      }
      $clock disconnect
      $clock connect $parent
      incr ::balance_raised
      incr changed
    } elseif {$mean < $target - $tolerance} {
      set count [expr {max(1, int(($target - $mean) / 0.2 + 0.5))}]
      set per_register 0
      if {$kind eq "gate"} {
        set pins [get_pins [$object getName]/CLK]
      } elseif {$driver ne "NULL" && [string match clk* [$driver getName]] && [only_free_loads $object]} {
        set pins [get_pins [$driver getName]/A]
      } else {
        set pins {}
        foreach iterm [$object getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [string match sg13g2_*df* $master]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          }
        }
        if {![llength $pins]} {
          continue
        }
        set count 1
        set per_register 1
      }
      # Each delay cell sits at its loads. Free registers on a net of their
      # own get one delay cell each: one cell in front of three registers
      # spread over 170 um sat 85 um from one of them in runs R20 and R21,
      # at 0.205 and 0.258 ns of clock slew read at the typical corner.
      if {$per_register && [llength $pins] > 1} {
        set sets [lmap pin $pins {list $pin}]
      } else {
        set sets [list $pins]
      }
      set um [[ord::get_db_block] getDbUnitsPerMicron]
      foreach loads $sets {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $loads {
          lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $loads] / $um}] [expr {$sum_y / [llength $loads] / $um}]]
        for {set step 0} {$step < $count} {incr step} {
          insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $loads -location $location \
            -buffer_name ${prefix}_$::balance_added -net_name ${prefix}_net_$::balance_added
          incr ::balance_added
        }
      }
      incr changed
    }
  }

  # The removals are taken in the order of their names. A list of handles
  # sorts by address, which changes from run to run, and the order of the
  # removals sets the order of the registers' pins on their leaf net and of
  # the database's free slots, which the next new cells take.
  set by_name [dict create]
  foreach delay $removals {
    dict set by_name [$delay getName] $delay
  }
  foreach name [lsort [dict keys $by_name]] {
    set delay [dict get $by_name $name]
    set input  [[$delay findITerm A] getNet]
    set output [[$delay findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    incr ::balance_removed
  }
  return $changed
}
