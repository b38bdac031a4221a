# ------------------------------------------------------------------------------
# clock_skew.tcl  Core clock arrival spread at the registers
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/figures.tcl

set database $::env(SKEW_DB)
set limit    [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set offsets  [expr {[info exists ::env(SKEW_OFFSET)] ? $::env(SKEW_OFFSET) : {}}]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_DIR)/layer_rc.tcl

# Clock nets get parasitics only once their clocks are propagated
set_propagated_clock [all_clocks]

# A routed database is extracted and a placed one estimated. The pad ring
# has a few wires before routing, so most signal nets must have wires.
set nets  0
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
}
# A routed stage leaves one SPEF a corner beside its database, extracted
# in a session of its own. Without them the wires are extracted here.
set prefix [file rootname $database]
if {$wired > $nets / 2 && [file exists $prefix.slow.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $prefix.$corner.spef
  }
} elseif {$wired > $nets / 2} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $prefix.skew.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# ==============================================================================
# Arrival spread
# ==============================================================================

# Registers named in SKEW_OFFSET are clocked apart on purpose for their port
# paths. They are listed with their distance from the mean and left out of
# the spread.
set failures {}
puts [format "%-6s %7s %7s %7s %7s %7s" corner pins mean least most spread]
foreach corner $::env(CORNERS) {
  set all     [clock_latencies clk $corner]
  set counted [dict create]
  set apart   [dict create]
  dict for {pin latency} $all {
    set offset 0
    foreach pattern $offsets {
      if {[string match $pattern [get_full_name $pin]]} {
        set offset 1
      }
    }
    if {$offset} {
      dict set apart $pin $latency
    } else {
      dict set counted $pin $latency
    }
  }
  if {[dict size $counted] == 0} {
    error "no register of clk has a propagated clock at $corner"
  }

  lassign [latency_spread $counted] mean least most
  set spread [expr {$most - $least}]
  puts [format "%-6s %7d %7.3f %7.3f %7.3f %7.3f" $corner [dict size $counted] $mean $least $most $spread]

  set ranked [lsort -real -stride 2 -index 1 $counted]
  foreach {pin latency} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    puts [format "    %7.3f  %s" $latency [get_full_name $pin]]
  }
  dict for {pin latency} $apart {
    puts [format "    %7.3f  %s (offset %+.3f, not counted)" $latency [get_full_name $pin] [expr {$latency - $mean}]]
  }
  if {$spread > $limit} {
    lappend failures [format "%s spread %.3f ns over %.3f" $corner $spread $limit]
  }
}

if {[llength $failures]} {
  puts "FAIL clock skew: [join $failures {, }]"
  exit 1
}
puts "PASS clock skew within $limit ns"
