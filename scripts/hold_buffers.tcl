# ------------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffer area against total cell area
# ------------------------------------------------------------------------------

set database $::env(HOLD_DB)
set limit    [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

read_db $database
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]

# Hold repair names its buffers hold<N>, and the delay cells of the route and
# ECO stages are named eco_hold_<round>_<N>. Cell area counts standard cells
# without fill, decap and antenna diodes, and leaves out macros and pads.
set cell_area 0.0
set hold_area 0.0
set holds     0
set masters   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$master isCore] || [$master isFiller]
      || [string match sg13g2_decap* $name] || [string match sg13g2_fill* $name]
      || [string match sg13g2_antenna* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold[0-9]+|eco_hold_.*)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
    dict incr masters $name
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-20s %12s" "database" [file tail $database]]
puts [format "%-20s %12.0f um2" "cell area" $cell_area]
puts [format "%-20s %12d" "hold buffers" $holds]
puts [format "%-20s %12.0f um2" "hold buffer area" $hold_area]
puts [format "%-20s %12.2f %%" "share" $share]
dict for {name count} $masters {
  puts [format "    %-16s %8d" $name $count]
}

if {$share >= $limit} {
  puts [format "FAIL hold buffers %.2f%% of cell area, limit %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS hold buffers %.2f%% of cell area, limit %.1f%%" $share $limit]
