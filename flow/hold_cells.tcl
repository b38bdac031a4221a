# ------------------------------------------------------------------------------
# hold_cells.tcl  Delay cells for hold and stronger clock drivers
# ------------------------------------------------------------------------------

# Slacks from find_timing_paths are in ns, as are the margins
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Delay of each cell, slow and fast, into a small load, from the kit's tables
set delay_cells {}
foreach {name slow fast} $::env(ECO_DELAY_CELLS) {
  lappend delay_cells [list $name $slow $fast]
}

# Scenes of one corner, in every mode
proc corner_scenes {corner} {
  lmap scene [get_scenes] {
    if {[lindex [split $scene _] end] ne $corner} continue
    set scene
  }
}

proc pin_setup_slack {pin corner} {
  set path [lindex [find_timing_paths -to $pin -scenes [corner_scenes $corner] -path_delay max \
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
# alone, in any mode, where repair_timing, which sizes its buffers at the fast corner,
# leaves it. Each pin that misses at either corner gets a delay cell of its
# own ahead of it, the shortest that covers the miss with 0.02 ns to spare,
# provided the pin's setup slack at each corner, less the cell's delay
# there, keeps the margin: rst_n into the reset synchronizer's first stages
# binds setup at the fast corner (run R35). Pins of one net that miss share
# their cell. Returns the number of cells.
proc insert_hold_cells {round} {
  global hold_margin setup_margin delay_cells
  set misses [dict create]
  foreach scene {slow fast} {
    foreach path [find_timing_paths -scenes [corner_scenes $scene] -path_delay min -sort_by_slack \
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
    if {[[$iterm getNet] isDoNotTouch]} {
      puts "eco: [[$iterm getNet] getName] is closed to repairs and is left to the report"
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
    set setup_slow 1e9
    set setup_fast 1e9
    foreach pin $loads {
      set setup_slow [expr {min($setup_slow, [pin_setup_slack $pin slow])}]
      set setup_fast [expr {min($setup_fast, [pin_setup_slack $pin fast])}]
    }
    foreach cell $delay_cells {
      lassign $cell chosen slow fast
      if {$slow >= $need_slow + 0.02 && $fast >= $need_fast + 0.02} {
        break
      }
    }
    set setup [expr {min($setup_slow - $slow, $setup_fast - $fast)}]
    if {$setup < $setup_margin} {
      puts [format "eco: left %s, setup would break (hold need %.3f / %.3f ns, setup %.3f / %.3f ns)" \
              $net $need_slow $need_fast $setup_slow $setup_fast]
      continue
    }
    set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
    set name eco_hold_${round}_$count
    insert_buffer -buffer_cell $chosen -net [get_nets $net] -load_pins $loads \
      -location [list [expr {double([$box xMin]) / $um}] [expr {double([$box yMin]) / $um}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s %s on %s for %d pins, need %.3f / %.3f ns, setup %.3f / %.3f ns" $name $chosen \
            $net [llength $loads] $need_slow $need_fast $setup_slow $setup_fast]
    incr count
  }
  return $count
}

# A core clock net whose driver and loads lie on either side of an SRAM runs
# round it, and a buf_8 driver then gives a slow edge (run R9: 40 buffers
# over 0.09 ns at the slow corner, the registers behind them up to 0.41 ns
# later than the mean, 0.72 ns of skew; as buf_16 they gave 0.56 ns on the
# same wires). Each such driver becomes buf_16. Returns the number.
proc strengthen_clock_drivers {slew_limit} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf*_clk_in $name] || [[$inst getMaster] getName] ne "sg13g2_buf_8"
        || ([info exists ::eco_kept_sizes] && $name in $::eco_kept_sizes)} {
      continue
    }
    if {[get_property [get_pins $name/X] slew_max_rise] > $slew_limit} {
      replace_cell $name sg13g2_buf_16
      incr count
    }
  }
  return $count
}
