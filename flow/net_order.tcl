# ------------------------------------------------------------------------------
# net_order.tcl  Pins of unrouted nets in the order of their names
# ------------------------------------------------------------------------------

# The order of a net's pins in the database is the order in which they were
# connected, and the routers take a net's pins in that order. Two builds of
# one commit (runs R26 and R27) had identical databases up to the clock tree,
# then differed in the pin order of one leaf net, and from there every
# routed database and the GDS differed. The cause was the tree balancing,
# which took out its delay cells in the order of their handles' addresses
# (flow/clock_balance.tcl now takes them by name). Any other step that
# connects in an order of its own is covered here: before each routing, and
# after the tree, every net without wires has its pins put in the order of
# their instance and pin names. A connection goes to the head of the net's
# list, so the pins are joined in reverse. Routed nets and supply nets are
# left as they are.

proc sort_net_pins {net} {
  set keyed {}
  foreach iterm [$net getITerms] {
    lappend keyed [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
  }
  set sorted [lmap k [lsort -index 0 $keyed] {lindex $k 1}]
  if {$sorted eq [$net getITerms]} {
    return 0
  }
  # Cells and nets closed to repairs (the rst_n chain of cts_repair.tcl)
  # refuse a disconnection, so they are opened for the sort alone
  set closed {}
  foreach object [concat [list $net] [lmap iterm $sorted {$iterm getInst}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend closed $object
    }
  }
  foreach iterm $sorted {
    $iterm disconnect
  }
  foreach iterm [lreverse $sorted] {
    $iterm connect $net
  }
  foreach object $closed {
    $object setDoNotTouch 1
  }
  if {$sorted ne [$net getITerms]} {
    error "the pins of [$net getName] did not take their sorted order"
  }
  return 1
}

proc sort_unrouted_net_pins {stage} {
  set sorted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    incr sorted [sort_net_pins $net]
  }
  puts "$stage: $sorted unrouted nets had their pins put in name order"
  return $sorted
}
