# ------------------------------------------------------------------------------
# diodes.tcl  Antenna diodes that the ECO rounds place ahead of routing
# ------------------------------------------------------------------------------

# Routed length of a net on each layer, in um, as a dict
proc net_layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0])
                                        + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  dict map {layer length} $lengths {expr {$length / double($dbu)}}
}

# Input pins of the standard cells on a net, diodes left out
proc gate_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Whether a diode on the net stands within distance um of the pin's cell
proc diode_beside {net iterm distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [$inst getLocation] dx dy
      if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) <= $distance} {
        return 1
      }
    }
  }
  return 0
}

# A diode on the pin's cell, which the legalizer then moves beside it
proc place_gate_diode {net iterm name} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[[$iterm getInst] getLocation]
  $diode setPlacementStatus PLACED
}

# Half perimeter of a net's pins, in um
proc pin_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Each gate on a net of the dict whose pins span more than span um gets a
# diode beside it. Returns the number placed.
proc diodes_for_routed_again {nets round span} {
  set placed 0
  dict for {name net} $nets {
    if {[$net getSigType] ne "SIGNAL" || [pin_span $net] <= $span} {
      continue
    }
    foreach iterm [gate_pins $net] {
      place_gate_diode $net $iterm eco_diode_${round}_$placed
      incr placed
    }
  }
  return $placed
}

# Each gate without a diode beside it, on a routed signal net with more than
# high um on TopMetal1 and TopMetal2 or more than total um in all and fewer
# diodes than gates, gets one.
# Such a net passes only while its driver joins each high segment from below;
# when detailed routing moves a piece of it, for instance to a TopMetal2
# jumper, the segment hangs on the gate alone (10 nets over the program SRAM
# in a trial of R11's fourth round, none of them touched by that round).
# Returns the number placed.
proc guard_long_nets {round high total} {
  set placed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set lengths [net_layer_lengths $net]
    set upper 0.0
    set all   0.0
    dict for {layer length} $lengths {
      set all [expr {$all + $length}]
      if {$layer in {TopMetal1 TopMetal2}} {
        set upper [expr {$upper + $length}]
      }
    }
    if {$upper <= $high && $all <= $total} {
      continue
    }
    set gates  [gate_pins $net]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    if {$diodes >= [llength $gates]} {
      continue
    }
    foreach iterm $gates {
      if {![diode_beside $net $iterm 20.0]} {
        place_gate_diode $net $iterm eco_guard_${round}_$placed
        incr placed
      }
    }
  }
  return $placed
}
