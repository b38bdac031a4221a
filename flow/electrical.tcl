# ------------------------------------------------------------------------------
# electrical.tcl  Slew and capacitance repair on extracted wires
# ------------------------------------------------------------------------------

# repair_design sizes its buffers on estimated wires. On a database read with
# its SPEFs it has no estimate and falls back to wire-load models (EST-0027),
# so in run R11's ECO rounds it saw almost none of the misses that the
# extraction shows: 39 slow-corner slew pins and 80 internal capacitance pins
# reached sign-off. This repair reads the misses from the extracted wires of
# every scene and mends each at its driver: a resized cell keeps its pins,
# so its net keeps its extracted wires and the result is checked in the
# session; a driver with no stronger size (an SRAM output, most complex
# gates) gets a buffer beside it that drives all of its loads, which the next
# round's extraction checks.

# Pins of the pads and the chip's ports carry the board's load, which is the
# listed miss of the pads' outside pins, and are left to it.
proc pad_or_port_pin {pin} {
  if {[get_pins -quiet $pin] eq ""} {
    return 1
  }
  string match sg13g2_IOPad* [get_property [$pin instance] ref_name]
}

# Pins that miss max slew or max capacitance in any scene, as one list of
# names. Every line of the report is read; one that is not understood stops
# the stage.
proc electrical_violations {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance)$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
      continue
    }
    error "electrical: cannot read this line of the slew and capacitance report: $line"
  }
  return $pins
}

# Pins that miss, other than the pads' and the ports'
proc internal_electrical_violations {} {
  set found {}
  foreach name [electrical_violations] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![pad_or_port_pin $pin]} {
      lappend found $name
    }
  }
  return $found
}

proc net_violations {net} {
  tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators \
                               -no_line_splits -net $net]
  regexp -all {\(VIOLATED\)} $text
}

# Larger sizes of the same cell family, smallest first (sg13g2_buf_1 gives
# sg13g2_buf_2, _4, _8 and _16)
proc stronger_cells {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size && $other ni $sizes} {
      lappend sizes $other
    }
  }
  lmap other [lsort -integer $sizes] { string cat ${family}_ $other }
}

# A cell with a register clock pin (flops and latches)
proc is_register {master} {
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Returns the number of resized drivers and of inserted buffers. The
# buffers are named after the round.
proc repair_electrical {buffer_cell round} {
  set ::electrical_round $round
  set ::electrical_buffers 0
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [electrical_violations] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[pad_or_port_pin $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set skip 0
    foreach other [get_pins -of_objects $net] {
      if {[pad_or_port_pin $other]} {
        set skip 1
      }
    }
    if {!$skip && [llength [get_ports -quiet -of_objects $net]] == 0} {
      dict set nets [get_full_name $net] $net
    }
  }
  set resized 0
  set buffered 0
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "electrical: net $name has [llength $drivers] drivers and is left"
      continue
    }
    set driver [lindex $drivers 0]
    set inst   [$driver instance]
    set iname  [get_full_name $inst]
    # The reset synchronizer's rst_n chain is closed to repairs (cts_repair.tcl)
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      puts "electrical: net $name is closed to repairs and is left"
      continue
    }
    set master [get_property $inst ref_name]
    set fixed 0
    # A register keeps its size and gets a buffer: the kit's larger flops
    # are wider, and in run R23's first round the legalizer found room for
    # one resized to sg13g2_sdfrbpq_2 only 181 um away, at the end of a
    # long clock wire.
    # So does a cell whose resizing an ECO round took back (eco.tcl).
    set kept [expr {[info exists ::eco_kept_sizes] && [[sta::sta_to_db_inst $inst] getName] in $::eco_kept_sizes}]
    set sizes [expr {[is_register $master] || $kept ? {} : [stronger_cells $master]}]
    foreach cell $sizes {
      replace_cell $iname $cell
      if {[net_violations $name] == 0} {
        puts "electrical: $iname $master -> $cell for net $name"
        incr resized
        set fixed 1
        break
      }
    }
    if {!$fixed} {
      # Back to the first size, and a buffer beside the driver for every load
      if {[get_property $inst ref_name] ne $master} {
        replace_cell $iname $master
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set dbinst [sta::sta_to_db_inst $inst]
      set box    [[$dbinst findITerm [get_property $driver lib_pin_name]] getBBox]
      set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr ::electrical_buffers
      set tag eco_electrical_${::electrical_round}_$::electrical_buffers
      insert_buffer -buffer_cell $buffer_cell -net $name -location [list $x $y] \
        -buffer_name $tag -net_name ${tag}_net
      puts "electrical: $buffer_cell after $iname ($master) on net $name, [llength $loads] loads"
      incr buffered
    }
  }
  list $resized $buffered
}
