# ------------------------------------------------------------------------------
# wire_type_test.tcl  Checks set_wire_type (eco/wire_type.tcl) on hand-built wires
# ------------------------------------------------------------------------------
# A wire with a via, a junction, a patch rectangle and a pin connection turns
# FIXED and back to ROUTED with its encoding unchanged. A wire that an
# encoder rebuilds differently, and a net without a wire, must be refused.
# wire_layer_boxes gives the wire's shapes on a layer. check_kept_wires
# passes a kept wire that is unchanged and refuses one changed or removed.

source [file join [file dirname [file normalize [info script]]] wire_type.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip test]
$block setDefUnits [$tech getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set via1   [$tech findLayer Via1]
set metal2 [$tech findLayer Metal2]

set via [odb::dbTechVia_create $tech test_via]
odb::dbBox_create $via $metal1 -200 -200 200 200
odb::dbBox_create $via $via1   -100 -100 100 100
odb::dbBox_create $via $metal2 -200 -200 200 200

set master [$db findMaster sg13g2_inv_1]
set inst [odb::dbInst_create $block $master u0]
$inst setLocation 0 0
$inst setPlacementStatus PLACED

set failures 0
proc expect {what script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL: $what: $message"
    incr ::failures
  } else {
    puts "ok: $what"
  }
}
proc expect_error {what pattern script} {
  if {![catch {uplevel 1 $script} message] } {
    puts "FAIL: $what was accepted"
    incr ::failures
  } elseif {![string match $pattern $message]} {
    puts "FAIL: $what: $message"
    incr ::failures
  } else {
    puts "ok: $what is refused ($message)"
  }
}

# A routed net: Metal1 west to east, a via up to Metal2, a branch from the
# middle point, a patch rectangle and the inverter's input.
set net [odb::dbNet_create $block routed]
[$inst findITerm A] connect $net
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal1 ROUTED
$encoder addPoint 1000 1000
set middle [$encoder addPoint 3000 1000]
$encoder addITerm [$inst findITerm A]
$encoder addPoint 5000 1000 60
$encoder addTechVia $via
$encoder addPoint 5000 4000
$encoder newPath $middle ROUTED
$encoder addPoint 3000 2500
$encoder addRect -100 -100 100 100
$encoder end
set original [wire_encoding $wire]

expect "a routed wire turns FIXED" {
  set_wire_type $net FIXED
  if {[wire_types $wire] ne "FIXED"} { error "types [wire_types $wire]" }
  if {[wire_encoding $wire] ne $original} { error "encoding changed" }
}
expect "it turns ROUTED again, unchanged" {
  set_wire_type $net ROUTED
  if {[wire_types $wire] ne "ROUTED"} { error "types [wire_types $wire]" }
  if {[wire_encoding $wire] ne $original} { error "encoding changed" }
}

# The wire's boxes on Metal1 (width 160 nm): three segments, the via's
# Metal1 shape and the patch rectangle; none on Metal3.
expect "the wire's Metal1 and Metal3 boxes" {
  set half [expr {[$metal1 getWidth] / 2}]
  set want [list \
    [list [expr {1000 - $half}] [expr {1000 - $half}] [expr {3000 + $half}] [expr {1000 + $half}]] \
    [list [expr {3000 - $half}] [expr {1000 - $half}] [expr {5000 + $half}] [expr {1000 + $half}]] \
    {4800 800 5200 1200} \
    [list [expr {3000 - $half}] [expr {1000 - $half}] [expr {3000 + $half}] [expr {2500 + $half}]] \
    {2900 2400 3100 2600}]
  set got [wire_layer_boxes [$net getWire] $metal1]
  if {[lsort $got] ne [lsort $want]} { error "Metal1: $got, not $want" }
  set got [wire_layer_boxes [$net getWire] [$tech findLayer Metal3]]
  if {$got ne ""} { error "Metal3: $got" }
}

# An encoder that moves a patch rectangle by 10 nm stands for any rebuilt
# wire that differs from the one read.
rename ::odb::dbWireEncoder ::wire_type_test_encoder
proc ::odb::dbWireEncoder {} {
  set real [::wire_type_test_encoder]
  set name ::faulty_encoder_[incr ::faulty_encoders]
  proc $name {method args} [string map [list REAL $real] {
    if {$method eq "addRect"} {
      lset args 0 [expr {[lindex $args 0] + 10}]
    }
    REAL $method {*}$args
  }]
  return $name
}
expect_error "a wire rebuilt with a moved rectangle" "*changed in more than its type*" {
  set_wire_type $net FIXED
}
rename ::odb::dbWireEncoder {}
rename ::wire_type_test_encoder ::odb::dbWireEncoder

set bare [odb::dbNet_create $block bare]
expect_error "a net without a wire" "*has no wire*" {
  set_wire_type $bare FIXED
}

# check_kept_wires: a kept wire that comes back as recorded passes and is
# ROUTED again; one whose encoding differs, and one that is gone, are refused.
# The refused rebuild above left the wire with its rectangle moved, so the
# encoding recorded here is the wire as it now stands.
set recorded [wire_encoding $wire]
expect "a kept wire, unchanged, is ROUTED again" {
  set_wire_type $net FIXED
  if {[check_kept_wires $block [dict create routed $recorded]] != 1} { error "count" }
  if {[wire_types $wire] ne "ROUTED"} { error "types [wire_types $wire]" }
}
expect_error "a kept wire that routing changed" "*changed the wire of routed*" {
  set_wire_type $net FIXED
  check_kept_wires $block [dict create routed [lreplace $recorded end end 0]]
}
expect_error "a kept wire that routing removed" "*removed the wire of bare*" {
  check_kept_wires $block [dict create bare {}]
}
expect_error "a kept net that is gone" "*removed the wire of gone*" {
  check_kept_wires $block [dict create gone {}]
}

if {$failures > 0} {
  puts "wire_type_test: $failures failures"
  exit 1
}
puts "wire_type_test: all cases pass"
