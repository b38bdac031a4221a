# ------------------------------------------------------------------------------
# reset_window.tcl  Delay ahead of the reset synchronizers' first stages
# ------------------------------------------------------------------------------
# The reset synchronizers' first stages sample rst_n, which the board moves 2
# to 10 ns after a clk edge, so their hold and removal bind at the slow
# corner and their setup and recovery at the fast one, where the tree's
# latency is 2.7 times shorter. Hold repair, which looks at one corner's
# miss at a time, gives them whatever delay covers it: in run R29 a route
# cell for three SPI registers also fed stage1_port (recovery -0.016 ns at
# the fast corner), and in run R33 stage1 and stage1_port ended behind
# delay cells that left setup at -0.083 ns and recovery at -0.066 ns at the
# fast corner, where the bare path had +0.27 and +0.19 ns. After the round's
# hold repair, each first stage is taken off every delay cell ahead of it,
# back to the first net that no hold or window cell drives, and each chain
# of up to two of the delay cells is tried there in turn, with the register
# clocked from its clock net or from one of the four nets above it in the
# tree. The pair whose worst slack over setup, hold, recovery and removal
# into the pin and out of the register, in every scene, is the best stays.
# A delay cell is about twice as slow at the slow corner as at the fast one
# and the tree's latency 2.7 times, so an earlier clock opens the window
# more than a delay cell does: on R33's routed database, stage1 clocked
# three levels up with no delay cell read +0.107 ns of slow hold and +0.060
# ns of fast setup, where its best delay cell at the leaf left +0.009 ns.
# New wires read as bare pins in this session, so the choice is checked by
# the next round's extraction. A first stage behind window cells alone, or
# none, whose worst slack there is not negative, is left as it is.
proc window_cell_driver {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^((eco_)?hold|reset_window_)} [[$driver getInst] getName]]} {
    return "NULL"
  }
  return [$driver getInst]
}

proc window_slack {pin_name clock_name} {
  set worst 1e9
  foreach type {max min} {
    foreach ends [list [list -to [get_pins $pin_name]] [list -from [get_pins $clock_name]]] {
      set slack [worst_slack -path_delay $type {*}$ends]
      if {$slack ne "none"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Clock nets from the one at the register up through the tree's buffers
proc window_taps {clock_name levels} {
  set net  [[sta::sta_to_db_pin [get_pins $clock_name]] getNet]
  set taps [list [$net getName]]
  while {[llength $taps] <= $levels} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clk(buf|dly)} [[$driver getInst] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend taps [$net getName]
  }
  return $taps
}

proc window_tap {clock_name net_name} {
  set iterm [sta::sta_to_db_pin [get_pins $clock_name]]
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $net_name]
}

# Puts the chain of masters between the net and the pin; returns the cells
proc window_chain {pin_name net_name chain prefix} {
  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set box   [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
  set made  {}
  foreach master $chain {
    set name ${prefix}[llength $made]
    insert_buffer -buffer_cell $master -net [get_nets $net_name] -load_pins [get_pins $pin_name] \
      -location [list [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names it is given
    set cell [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput]
    set cell [$cell getInst]
    lappend made [$cell getName]
    set net_name [[[$cell findITerm X] getNet] getName]
  }
  return $made
}

# Takes the pin back to the net and removes the cells
proc window_unchain {pin_name net_name made} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  foreach name [lreverse $made] {
    set inst [$block findInst $name]
    set out  [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

# Chains of up to two delay cells, tried on each first stage. Returns the
# nets whose pins changed, by name.
proc fix_reset_window {round} {
  set block [ord::get_db_block]
  set window_masters [lmap {name slow fast} $::env(ECO_DELAY_CELLS) {set name}]
  set window_chains  [list {}]
  for {set i 0} {$i < [llength $window_masters]} {incr i} {
    lappend window_chains [list [lindex $window_masters $i]]
    for {set j $i} {$j < [llength $window_masters]} {incr j} {
      lappend window_chains [list [lindex $window_masters $j] [lindex $window_masters $i]]
    }
  }
  set reset_nets [dict create]
  set index 0
  foreach pin [get_pins -quiet {u_core.u_reset.stage1$*/D u_core.u_reset.stage1_port$*/RESET_B}] {
    set pin_name [get_full_name $pin]
    set iterm    [sta::sta_to_db_pin $pin]
    set net      [$iterm getNet]
    set source   $net
    set kept     1
    set cells    {}
    while {[set cell [window_cell_driver $source]] ne "NULL"} {
      if {![string match reset_window_* [$cell getName]]} {
        set kept 0
      }
      lappend cells [[$cell getMaster] getName]
      set source [[$cell findITerm A] getNet]
    }
    set clock_name [regsub {/[^/]+$} $pin_name /CLK]
    set clock_net  [[[sta::sta_to_db_pin [get_pins $clock_name]] getNet] getName]
    set before_slack [window_slack $pin_name $clock_name]
    if {$kept && $before_slack >= 0.0} {
      continue
    }
    set left [$net getName]
    if {$source ne $net} {
      $iterm disconnect
      $iterm connect $source
    }
    set source_name [$source getName]
    # Cells left without a load go
    set net [$block findNet $left]
    while {$net ne "NULL" && $net ne $source} {
      set cell  [window_cell_driver $net]
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$cell eq "NULL" || $loads > 0} {
        dict set reset_nets [$net getName] $net
        break
      }
      set input [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $input
    }
    set best_slack -1e9
    set best_chain {}
    set best_tap   $clock_net
    foreach tap [window_taps $clock_name 4] {
      window_tap $clock_name $tap
      foreach chain $window_chains {
        set made  [window_chain $pin_name $source_name $chain trial_window_]
        set slack [window_slack $pin_name $clock_name]
        window_unchain $pin_name $source_name $made
        if {$slack > $best_slack} {
          set best_slack $slack
          set best_chain $chain
          set best_tap   $tap
        }
      }
    }
    window_tap $clock_name $best_tap
    window_chain $pin_name $source_name $best_chain reset_window_${round}_${index}_
    dict set reset_nets $source_name [$block findNet $source_name]
    if {$best_tap ne $clock_net} {
      dict set reset_nets $clock_net [$block findNet $clock_net]
      dict set reset_nets $best_tap [$block findNet $best_tap]
    }
    incr index
    puts [format "eco: round %d, %s behind {%s} on %s, clocked from %s, worst slack %.3f ns (was %.3f ns behind {%s}, clocked from %s)" \
            $round $pin_name $best_chain $source_name $best_tap $best_slack $before_slack $cells $clock_net]
  }
  return $reset_nets
}
