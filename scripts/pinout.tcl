# ------------------------------------------------------------------------------
# pinout.tcl  Pad table and test-mode pin sharing
# ------------------------------------------------------------------------------

set database $::env(PINOUT_DB)
set target   $::env(PINOUT_OUT)
set source   [expr {[info exists ::env(PINOUT_SOURCE)] ? $::env(PINOUT_SOURCE) : $database}]

set failures {}

if {![file readable $database]} {
  puts "pinout: FAIL no database at $database"
  exit 1
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
set um    [expr {double([$block getDbUnitsPerMicron])}]

# ==============================================================================
# Helpers
# ==============================================================================

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Thousands separated, as the documents write figures
proc grouped {value {decimals 0}} {
  regexp {^(-?)(\d+)(.*)$} [format "%.${decimals}f" $value] -> sign digits rest
  set thousands ""
  while {[string length $digits] > 3} {
    set thousands ",[string range $digits end-2 end]$thousands"
    set digits [string range $digits 0 end-3]
  }
  return "$sign$digits$thousands$rest"
}

# Every failure is listed before the generator stops
proc stop_on_failures {} {
  if {[llength $::failures]} {
    foreach failure $::failures {
      puts "pinout: FAIL $failure"
    }
    exit 1
  }
}

proc micron {value} {
  return [grouped [expr {$value / $::um}] 1]
}

# A reStructuredText simple table, the first row being the header
proc rst_table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set length [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $column]} {
        lset widths $column $length
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set index 0
  foreach row $rows {
    set cells {}
    set column 0
    foreach width $widths {
      lappend cells [format "%-${width}s" [lindex $row $column]]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$index == 0} {
      lappend lines $rule
    }
    incr index
  }
  lappend lines $rule
  return [join $lines \n]
}

# Buffers and the delay cells of hold repair both pass A to X
proc is_buffer {inst} {
  set name [master_name $inst]
  return [expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_dlygate*} $name]}]
}

proc is_pad {inst} {
  return [expr {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}}]
}

# Port of the pad that drives a clock net, through buffers, inverters and
# clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_pad $inst]} {
      return [[net_of $inst pad] getName]
    }
    if {[is_buffer $inst] || [string match {sg13g2_inv_*} [master_name $inst]]} {
      set net [net_of $inst A]
    } elseif {[string match {*lgcp*} [master_name $inst]]} {
      set net [net_of $inst CLK]
    } else {
      return ""
    }
  }
  return ""
}

# Scan data pins that a net reaches through buffers: a scan flop's SCD, a
# lockup latch's D, or the A1 pin of a mux in front of a pad.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set name [master_name $inst]
      if {[is_buffer $inst] && $pin eq "A"} {
        lappend pending [net_of $inst X]
      } elseif {[string match {sg13g2_sdf*} $name] && $pin eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[string match {sg13g2_dllrq*} $name] && $pin eq "D"} {
        lappend loads [list latch $inst]
      } elseif {[string match {sg13g2_mux2*} $name] && $pin eq "A1"} {
        set output [net_of $inst X]
        if {$output ne "NULL"} {
          foreach reached [$output getITerms] {
            if {[is_pad [$reached getInst]] && [[$reached getMTerm] getName] eq "c2p"} {
              lappend loads [list tail $inst [$reached getInst]]
            }
          }
        }
      }
    }
  }
  return $loads
}

# ==============================================================================
# Pads, sides and order
# ==============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]

set rails {
  sg13g2_IOPadVdd   {VDD   "core supply"}
  sg13g2_IOPadVss   {VSS   "core ground"}
  sg13g2_IOPadIOVdd {IOVDD "I/O supply"}
  sg13g2_IOPadIOVss {IOVSS "I/O ground"}
}

set pad_total   83
set pads        {}
set supply_pins [dict create]
foreach inst [$block getInsts] {
  if {[is_pad $inst]} {
    lappend pads $inst
  }
}
if {[llength $pads] != $pad_total} {
  lappend failures "[llength $pads] pads found, $pad_total expected"
}

# A pad belongs to the side whose band between die edge and core it lies in
foreach inst $pads {
  set name [$inst getName]
  set box  [$inst getBBox]
  set sides {}
  if {[$inst getPlacementStatus] ne "NONE" && [$core xMax] > [$core xMin]} {
    if {[$box yMin] >= [$core yMax] && [$box yMax] <= [$die yMax]} {
      lappend sides North
    }
    if {[$box xMin] >= [$core xMax] && [$box xMax] <= [$die xMax]} {
      lappend sides East
    }
    if {[$box yMax] <= [$core yMin] && [$box yMin] >= [$die yMin]} {
      lappend sides South
    }
    if {[$box xMax] <= [$core xMin] && [$box xMin] >= [$die xMin]} {
      lappend sides West
    }
  }
  if {[llength $sides] != 1} {
    lappend failures "pad $name has no side"
    continue
  }
  set side($name) [lindex $sides 0]
  set x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  set y($name) [expr {([$box yMin] + [$box yMax]) / 2}]

  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      dict set supply_pins [[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "nothing" : [$net getName]}] 1
    }
  }

  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    lappend failures "pad $name has no bond pad"
    set bond_x($name) 0
    set bond_y($name) 0
  } else {
    set bond_box [$bond getBBox]
    set bond_x($name) [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set bond_y($name) [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
  }

  set master [master_name $inst]
  if {[dict exists $rails $master]} {
    lassign [dict get $rails $master] pin($name) kind($name)
    continue
  }
  set net [net_of $inst pad]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    lappend failures "pad $name is on no port"
    continue
  }
  set pin($name) [[lindex [$net getBTerms] 0] getName]
  set drive ""
  regexp {(\d+)mA$} $master -> drive
  set has_input  [expr {[$inst findITerm p2c] ne "NULL"}]
  set has_enable [expr {[$inst findITerm c2p_en] ne "NULL"}]
  if {$has_input && $has_enable} {
    set kind($name) "inout $drive mA"
  } elseif {$has_enable} {
    set kind($name) "tri-state $drive mA"
  } elseif {$has_input} {
    set kind($name) "input"
  } else {
    set kind($name) "output $drive mA"
  }
  set port_pad($pin($name)) $inst
}

# North and south run west to east, east and west south to north
set side_order {North East South West}
foreach name [array names side] {
  lappend on_side($side($name)) $name
}
foreach which $side_order {
  if {![info exists on_side($which)]} {
    set on_side($which) {}
  }
  if {$which in {North South}} {
    set on_side($which) [lsort -command {apply {{a b} {expr {$::x($a) - $::x($b)}}}} $on_side($which)]
  } else {
    set on_side($which) [lsort -command {apply {{a b} {expr {$::y($a) - $::y($b)}}}} $on_side($which)]
  }
}

stop_on_failures

# ==============================================================================
# Scan chains traced from the pads
# ==============================================================================

set chains {}
foreach port [lsort -dictionary [array names port_pad]] {
  set inst $port_pad($port)
  set net  [net_of $inst p2c]
  if {$net eq "NULL"} {
    continue
  }
  set heads [lsearch -all -inline -index 0 -not [scan_loads $net] tail]
  if {![llength $heads]} {
    continue
  }
  if {[llength $heads] > 1} {
    lappend failures "$port starts [llength $heads] chains"
    continue
  }

  set flops   0
  set latches {}
  set domains {}
  set order   {}
  set tail    ""
  set loads   $heads
  set visited [dict create]
  while {1} {
    if {[llength $loads] != 1} {
      lappend failures "chain from $port splits or stops after $flops flops"
      break
    }
    lassign [lindex $loads 0] type cell out_pad
    if {$type eq "tail"} {
      set tail [[net_of $out_pad pad] getName]
      set tail_mux($tail) $cell
      break
    }
    if {[dict exists $visited [$cell getName]]} {
      lappend failures "chain from $port loops at [$cell getName]"
      break
    }
    dict set visited [$cell getName] 1
    if {$type eq "latch"} {
      lappend latches [list $cell [clock_port [net_of $cell GATE_N]] $flops]
    } else {
      incr flops
      set domain [clock_port [net_of $cell CLK]]
      dict incr domains $domain
      lappend order $domain
    }
    set loads [scan_loads [net_of $cell Q]]
  }
  # Each latch is listed with the clocks before and after it
  set latches [lmap latch $latches {concat $latch [list [lindex $order [lindex $latch 2]]]}]
  if {$tail ne ""} {
    lappend chains [list $port $tail $flops $latches $domains]
  }
}

# Chains are numbered in the order of their scan-in pads, as in the chain report
set chain_count [llength $chains]
if {$chain_count == 0} {
  lappend failures "no scan chain starts at a pad"
}
set number 0
foreach chain $chains {
  lassign $chain head tail flops
  set shift_use($head) "scan in $number"
  set shift_use($tail) "scan out $number"
  incr number
}

set clock_flops [dict create]
foreach chain $chains {
  dict for {domain count} [lindex $chain 4] {
    dict incr clock_flops $domain $count
  }
}

# ==============================================================================
# Output enables under each mode's case analysis
# ==============================================================================

# Pads are held by the tester in shift and capture as the RTL requires:
# rst_n high, and spi_cs_n low, which would otherwise clear the SPI frame
# flops.
set test_mode_pin [get_pins u_core.u_tap.test_mode*/Q]
set cases {
  function      {test 0 scan_en 0}
  shift         {test 1 scan_en 1 spi_cs_n 0 rst_n 1}
  capture       {test 1 scan_en 0 spi_cs_n 0 rst_n 1}
  scan_en_alone {test 0 scan_en 1}
}
set any_mux [lindex [array get tail_mux] 1]

foreach {mode settings} $cases {
  set held {}
  dict for {signal value} $settings {
    if {$signal eq "test"} {
      set object $test_mode_pin
    } else {
      set object [get_ports $signal]
    }
    set_case_analysis $value $object
    lappend held $object
  }
  foreach name [array names pin] {
    set inst [$block findInst $name]
    if {[$inst findITerm c2p_en] ne "NULL"} {
      set enable($mode,$name) [sta::pin_sim_logic_value [get_pins $name/c2p_en]]
    }
  }
  if {$any_mux ne ""} {
    set select($mode) [sta::pin_sim_logic_value [get_pins [$any_mux getName]/S]]
  }
  foreach object $held {
    unset_case_analysis $object
  }
}

# ==============================================================================
# Mode uses
# ==============================================================================

# Uses the RTL sets and the database cannot show: function, what the tester
# holds, and the TAP. Entries are function, shift, capture, MBIST and JTAG,
# and the first matching pattern wins. A dash marks a DQ use taken from the
# trace above.
set uses {
  clk          {"core clock"      "shift clock"  "100 MHz"       "100 MHz"       "100 MHz"}
  rst_n        {"core reset"      "high"         "high"          "high"          "high"}
  site*_dq*    {"NAND data"       "-"            "-"             "not driven"    "as function"}
  site*_ce_n   {"chip enable"     "masked"       "observed"      "unchanged"     "as function"}
  site*_cle    {"command latch"   "masked"       "observed"      "idle"          "as function"}
  site*_ale    {"address latch"   "masked"       "observed"      "idle"          "as function"}
  site*_we_n   {"write strobe"    "masked"       "observed"      "idle"          "as function"}
  site*_re_n   {"read strobe"     "masked"       "observed"      "idle"          "as function"}
  site*_rb_n   {"ready/busy"      "unused"       "pattern"       "unused"        "as function"}
  spi_sck      {"SPI clock"       "shift clock"  "25 MHz"        "SPI clock"     "as function"}
  spi_cs_n     {"SPI select"      "low"          "low"           "SPI select"    "as function"}
  spi_mosi     {"SPI data in"     "unused"       "pattern"       "SPI data in"   "as function"}
  spi_miso     {"SPI data out"    "masked"       "observed"      "SPI data out"  "as function"}
  irq          {"interrupt"       "masked"       "observed"      "interrupt"     "as function"}
  tap_tck      {"unused"          "any"          "any"           "TAP clock"     "TAP clock"}
  tap_tms      {"unused"          "low"          "low"           "TAP"           "TAP"}
  tap_tdi      {"unused"          "any"          "any"           "TAP"           "TAP"}
  tap_tdo      {"not driven"      "not driven"   "not driven"    "TAP"           "TAP"}
  tap_trst_n   {"low"             "high"         "high"          "high"          "high"}
  scan_en      {"low"             "high"         "low"           "low"           "low"}
}

proc mode_uses {port} {
  foreach {pattern entry} $::uses {
    if {[string match $pattern $port]} {
      return $entry
    }
  }
  lappend ::failures "no mode use for $port"
  return {"" "" "" "" ""}
}

set enable_word {0 "off" 1 "driven" X "port"}

foreach name [array names pin] {
  if {![info exists port_pad($pin($name))]} {
    set use($name) {"" "" "" "" ""}
    continue
  }
  set port $pin($name)
  set entry [mode_uses $port]
  if {[lindex $entry 1] eq "-"} {
    if {[info exists shift_use($port)]} {
      lset entry 1 $shift_use($port)
    } else {
      lset entry 1 "input, [dict get $enable_word $enable(shift,$name)]"
    }
    lset entry 2 "[dict get $enable_word $enable(capture,$name)] OE"
  }
  if {![string match site*_dq* $port] && [info exists enable(shift,$name)]} {
    foreach mode {shift capture} column {1 2} {
      switch -- $enable($mode,$name) {
        1 { lset entry $column "driven, [lindex $entry $column]" }
        0 { lset entry $column "not driven" }
      }
    }
  }
  if {$port in {clk spi_sck} && [dict exists $clock_flops $port]} {
    lset entry 1 "shift clock, [grouped [dict get $clock_flops $port]] flops"
  }
  set use($name) $entry
}

stop_on_failures

# ==============================================================================
# Document
# ==============================================================================

set text {}

proc heading {title {rule =}} {
  lappend ::text $title [string repeat $rule [string length $title]] ""
}

# Paragraphs are wrapped at 80 columns
proc paragraph {words} {
  set line ""
  foreach word [regexp -all -inline {\S+} $words] {
    if {$line ne "" && [string length "$line $word"] > 80} {
      lappend ::text $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend ::text $line ""
}

proc table {rows} {
  lappend ::text [rst_table $rows] ""
}

lappend text ".. Generated by scripts/pinout.tcl (make pinout) from the final database. Do not edit." ""
lappend text [string repeat = 20] "Frogmouth-PBC pinout" [string repeat = 20] ""

paragraph "This pinout was read from $source. The die is [grouped [expr {[$die xMax] / $um}] 2] um
  square with its origin at the lower left corner, and the core spans
  [grouped [expr {[$core xMin] / $um}] 2] to [grouped [expr {[$core xMax] / $um}] 2] um on each
  axis. Pins, directions and timing are specified in doc/interface.rst, and
  doc/integration.rst gives the sequences that use them."

# Pad counts
heading "1. Pad ring"
paragraph "The ring holds [llength $pads] pads. The table below counts them on each side.
  Pads on the north and south sides are numbered from the west corner
  eastwards, and pads on the east and west sides from the south corner
  northwards."

set rows [list {Side Signal "Core supply" "I/O supply" Total}]
set totals {0 0 0 0}
foreach which $side_order {
  set counts {0 0 0}
  foreach name $on_side($which) {
    switch -- $pin($name) {
      VDD - VSS     { lset counts 1 [expr {[lindex $counts 1] + 1}] }
      IOVDD - IOVSS { lset counts 2 [expr {[lindex $counts 2] + 1}] }
      default       { lset counts 0 [expr {[lindex $counts 0] + 1}] }
    }
  }
  set all [expr {[lindex $counts 0] + [lindex $counts 1] + [lindex $counts 2]}]
  lappend rows [concat $which $counts $all]
  set totals [lmap total $totals count [concat $counts $all] {expr {$total + $count}}]
}
lappend rows [concat All $totals]
table $rows

set joins {}
dict for {supply nets} $supply_pins {
  lappend joins "$supply to [join [dict keys $nets] { or }]"
}
set last [lindex $joins end]
paragraph "Every pad cell, signal or supply, connects its supply pins
  [join [lrange $joins 0 end-1] {, }] and $last.
  The signal pads therefore drive from IOVDD and IOVSS, with their core side on
  VDD and VSS, and the east side, which has no I/O supply pads, is fed along
  the ring."

# Every pad
heading "2. Pads"
paragraph "The table below lists every pad in ring order. X and Y give the centre of the
  pad cell and of its bond pad in um. The mode columns give the pad's use in
  function, scan shift, capture, MBIST and JTAG access, with the words explained
  in section 4. Supply pads carry their rail in every mode."

set rows [list {Side No. Pin Cell Kind "Cell X" "Cell Y" "Bond X" "Bond Y" Function Shift Capture MBIST JTAG}]
foreach which $side_order {
  set index 1
  foreach name $on_side($which) {
    lappend rows [concat [list $which $index $pin($name) [master_name [$block findInst $name]] \
      $kind($name) [micron $x($name)] [micron $y($name)] [micron $bond_x($name)] \
      [micron $bond_y($name)]] $use($name)]
    incr index
  }
}
table $rows

# Chains
heading "3. Scan chains"
paragraph "The chains were traced in the database from the pad of each scan input, through
  the scan data pin of every flop and lockup latch, to the kit mux in front of
  the scan output pad. The table below gives them, numbered in the order of
  their scan inputs. SCK flops are clocked from spi_sck, the others from clk."

set rows [list {Chain "Scan in" "Scan out" Flops "SCK flops" "Lockup latches"}]
set number 0
set latch_notes {}
foreach chain $chains {
  lassign $chain head tail flops latches domains
  set sck [expr {[dict exists $domains spi_sck] ? [dict get $domains spi_sck] : 0}]
  lappend rows [list $number $head $tail $flops $sck [llength $latches]]
  foreach latch $latches {
    lassign $latch cell gate after next
    set box [$cell getBBox]
    lappend latch_notes "Chain $number passes from $gate to $next after its flop $after through
      lockup latch [$cell getName] ([master_name $cell]), placed at x [micron [$box xMin]] um,
      y [micron [$box yMin]] um. The latch is gated by $gate and is open while $gate is low."
  }
  incr number
}
table $rows
foreach note $latch_notes {
  paragraph $note
}

# DQ output enables
heading "4. DQ drive by mode"
paragraph "Each DQ pad's output enable was evaluated by constant propagation through the
  netlist under each mode's case analysis: the TAP's test-mode bit and scan_en,
  with rst_n high and spi_cs_n low in shift and capture. The table below groups
  the 32 DQ pads by the result. In it, \"driven\" means that the chip drives the
  pad, \"off\" that the enable is held low and the tester must drive it, and
  \"port\" that the site port's own enable register decides, as in function."

set roles {in "scan input" out "scan output"}
set groups [dict create]
foreach name [array names pin] {
  set port $pin($name)
  if {![regexp {^site\d_(dq\[\d\])$} $port -> bit]} {
    continue
  }
  set role "no chain"
  if {[info exists shift_use($port)]} {
    set role [dict get $roles [lindex $shift_use($port) 1]]
  }
  set key [list $role \
    [dict get $enable_word $enable(function,$name)] \
    [dict get $enable_word $enable(shift,$name)] \
    [dict get $enable_word $enable(capture,$name)] \
    [dict get $enable_word $enable(scan_en_alone,$name)]]
  dict set groups $key $bit 1
  dict lappend members $key $port
}
set rows [list {"Shift role" Bits Pads Function Shift Capture "scan_en alone"}]
foreach key [lsort [dict keys $groups]] {
  lassign $key role function shift capture alone
  set bits [join [lsort [dict keys [dict get $groups $key]]] " "]
  lappend rows [list $role $bits [llength [dict get $members $key]] $function $shift $capture $alone]
}
table $rows

if {[info exists select(shift)]} {
  paragraph "The select of the scan output muxes evaluates to $select(shift) in shift,
    $select(capture) in capture, $select(function) in function and $select(scan_en_alone)
    with scan_en high outside test mode."
}

paragraph "The other words in the mode columns mean the following. The pads have no pull
  resistors, so every input that the chip does not drive must be driven by the
  board or the tester."
table {
  {Word          Meaning}
  {"scan in N"   "input of chain N, driven by the tester"}
  {"scan out N"  "output of chain N, driven by the chip and compared"}
  {"input, off"  "DQ input not used in shift, driven to a level by the tester"}
  {"port OE"     "the site port's enable register, loaded by the scan pattern"}
  {"masked"      "output that changes during shift and is not compared"}
  {"observed"    "output that may be compared after capture"}
  {"pattern"     "input set by the test pattern"}
  {"unused"      "input that the chip ignores, held at a level"}
  {"any"         "input that the chip ignores, which may toggle"}
  {"idle"        "site port idle: cle and ale low, we_n and re_n high"}
  {"unchanged"   "keeps its value from the last operation"}
  {"as function" "used as in function"}
}

# Sources
heading "5. Sources"
paragraph "Sides, order, coordinates, cells, kinds and supply connections are read from
  the database. The scan inputs, scan outputs, shift clocks, lockup latches and
  DQ output enables are traced in its netlist as sections 3 and 4 describe. The
  remaining mode uses are a table in the generator taken from the RTL
  (rtl/frogmouth_core.sv and rtl/jtag_tap.sv) and from doc/interface.rst, since
  the database does not show what the tester holds or how the TAP is used."

set file [open $target w]
puts -nonewline $file [join $text \n]
close $file
puts "pinout: [llength $pads] pads, $chain_count chains, written to $target"
