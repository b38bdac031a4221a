# Sets the wire type (ROUTED or FIXED) of a routed net, keeping every shape,
# via, pin connection and junction of its wire as it is.
#
# The detailed router treats a net whose wire is FIXED as an obstacle: it
# neither rips it up to clear a marker nor writes it back. The ECO fixes the
# release's wires this way while it routes its own nets, and sets them back
# to ROUTED afterwards, so that each kept net leaves the ECO with the same
# wire encoding that it came with (wire_encoding compares them).

# The raw encoding of a wire: its opcodes and operands, with the wire-type
# bits (0xE0 of a path, junction, short or virtual-wire opcode) cleared.
proc wire_encoding {wire} {
  set codes {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set op [$wire getOpcode $i]
    # WOP_PATH 0, WOP_SHORT 1, WOP_JUNCTION 2, WOP_VWIRE 13 carry a type
    if {[lsearch -exact {0 1 2 13} [expr {$op & 0x1F}]] >= 0} {
      set op [expr {$op & 0x1F}]
    }
    lappend codes $op [$wire getData $i]
  }
  return $codes
}

# The wire types that a wire's paths carry, as a sorted list of names.
proc wire_types {wire} {
  set types {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set op [$wire getOpcode $i]
    if {[lsearch -exact {0 1 2 13} [expr {$op & 0x1F}]] >= 0} {
      lappend types [dict get {0 NONE 32 COVER 64 FIXED 96 ROUTED 128 NOSHIELD} [expr {$op & 0xE0}]]
    }
  }
  return [lsort -unique $types]
}

# The decoder's opcodes by value
set wire_decoder_ops [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_decoder_ops [set odb::dbWireDecoder_$name] $name
}

# Sets each kept wire ROUTED again and checks it against the encoding that
# was recorded before routing: kept is a dict of net name to encoding, as in
# patch_kept.txt. A kept net whose wire is gone or differs stops the ECO.
# Returns how many wires it checked.
proc check_kept_wires {block kept} {
  dict for {name encoding} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco1: detailed routing removed the wire of $name"
    }
    set_wire_type $net ROUTED
    if {[wire_encoding [$net getWire]] ne $encoding} {
      error "eco1: detailed routing changed the wire of $name"
    }
  }
  return [dict size $kept]
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "set_wire_type: [$net getName] has no wire"
  }
  set before [wire_encoding $wire]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  # The wire is read whole before the encoder writes it back.
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set id [$decoder getJunctionId]
    switch -- [dict get $::wire_decoder_ops $op] {
      PATH { lappend ops [list PATH [$decoder getLayer]] }
      SHORT { lappend ops [list SHORT [$decoder getLayer] [$decoder getJunctionValue]] }
      JUNCTION { lappend ops [list JUNCTION [$decoder getJunctionValue]] }
      VWIRE { lappend ops [list VWIRE [$decoder getLayer] [$decoder getJunctionValue]] }
      POINT { lappend ops [list POINT $id {*}[$decoder getPoint]] }
      POINT_EXT { lappend ops [list POINT_EXT $id {*}[$decoder getPoint_ext]] }
      VIA { lappend ops [list VIA $id [$decoder getVia]] }
      TECH_VIA { lappend ops [list TECH_VIA $id [$decoder getTechVia]] }
      RECT {
        # getRect has no Tcl binding: the four deltas are the RECT opcode's
        # operand and the three operands after it.
        lappend ops [list RECT {*}[lmap i [list $id [incr id] [incr id] [incr id]] {$wire getData $i}]]
      }
      ITERM { lappend ops [list ITERM [$decoder getITerm]] }
      BTERM { lappend ops [list BTERM [$decoder getBTerm]] }
      RULE { lappend ops [list RULE [$decoder getRule]] }
      default { error "set_wire_type: [$net getName]: opcode $op" }
    }
  }
  # The encoding is rebuilt op for op, so each junction keeps its index, and
  # junction values are taken over as they are (the comparison at the end
  # proves it).
  $encoder begin $wire
  set count [llength $ops]
  for {set k 0} {$k < $count} {incr k} {
    set item [lindex $ops $k]
    set kind [lindex $item 0]
    # A path that starts with a non-default rule carries it in the next item.
    set rule ""
    if {[lsearch -exact {PATH SHORT JUNCTION VWIRE} $kind] >= 0
        && [lindex $ops [expr {$k + 1}] 0] eq "RULE"} {
      incr k
      set rule [lindex $ops $k 1]
    }
    switch -- $kind {
      PATH {
        if {$rule eq ""} {
          $encoder newPath [lindex $item 1] $type
        } else {
          $encoder newPath [lindex $item 1] $type $rule
        }
      }
      SHORT - VWIRE {
        set junction [lindex $item 2]
        set method [expr {$kind eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule eq ""} {
          $encoder $method $junction [lindex $item 1] $type
        } else {
          $encoder $method $junction [lindex $item 1] $type $rule
        }
      }
      JUNCTION {
        # The junction's own first point follows: a plain one for newPath,
        # an extended one for newPathExt.
        set junction [lindex $item 1]
        incr k
        set point [lindex $ops $k]
        if {[lindex $point 0] eq "POINT"} {
          if {$rule eq ""} {
            $encoder newPath $junction $type
          } else {
            $encoder newPath $junction $type $rule
          }
        } elseif {[lindex $point 0] eq "POINT_EXT"} {
          if {$rule eq ""} {
            $encoder newPathExt $junction [lindex $point 4] $type
          } else {
            $encoder newPathExt $junction [lindex $point 4] $type $rule
          }
        } else {
          error "set_wire_type: [$net getName]: a junction without a point"
        }
      }
      POINT {
        $encoder addPoint [lindex $item 2] [lindex $item 3]
      }
      POINT_EXT {
        $encoder addPoint [lindex $item 2] [lindex $item 3] [lindex $item 4]
      }
      VIA {
        $encoder addVia [lindex $item 2]
      }
      TECH_VIA {
        $encoder addTechVia [lindex $item 2]
      }
      RECT {
        $encoder addRect {*}[lrange $item 1 4]
      }
      ITERM {
        $encoder addITerm [lindex $item 1]
      }
      BTERM {
        $encoder addBTerm [lindex $item 1]
      }
      RULE {
        error "set_wire_type: [$net getName]: a rule outside a path's start"
      }
    }
  }
  $encoder end
  set after [wire_encoding $wire]
  if {$after ne $before} {
    error "set_wire_type: [$net getName]: the wire changed in more than its type"
  }
  if {[wire_types $wire] ne [list $type]} {
    error "set_wire_type: [$net getName]: wire types [wire_types $wire], not $type"
  }
}

# The boxes that a wire draws on one routing layer, {xmin ymin xmax ymax}
# each in database units: its segments (at the layer's width, with half a
# width beyond each end), the layer's shapes of its vias, and its patch
# rectangles.
proc wire_layer_boxes {wire layer} {
  set half [expr {[$layer getWidth] / 2}]
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set current NULL
  set previous {}
  while {1} {
    set op [dict get $::wire_decoder_ops [$decoder next]]
    switch -- $op {
      END_DECODE {
        break
      }
      PATH - SHORT - VWIRE - JUNCTION {
        set current [$decoder getLayer]
        set previous {}
      }
      POINT - POINT_EXT {
        set point [lrange [expr {$op eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous] && [$current getName] eq [$layer getName]} {
          lassign $previous x0 y0
          lassign $point x1 y1
          lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                              [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set previous $point
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[llength $previous]} {
          lassign $previous x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq [$layer getName]} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        }
        set current [$decoder getLayer]
      }
      RECT {
        if {[llength $previous] && [$current getName] eq [$layer getName]} {
          set id [$decoder getJunctionId]
          lassign [lmap i [list $id [incr id] [incr id] [incr id]] {$wire getData $i}] dx0 dy0 dx1 dy1
          lassign $previous x y
          lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
      }
    }
  }
  return $boxes
}
