# ------------------------------------------------------------------------------
# views_check.tcl  Chip LEF and timing models read back
# ------------------------------------------------------------------------------

set views  $::env(VIEWS_CHECKED)
set design $::env(DESIGN_NAME)
set failures 0

# ==============================================================================
# Abstract
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
set lef_pins {}
if {$master eq "NULL"} {
  puts "FAIL views: $design.lef holds no macro $design"
  incr failures
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend lef_pins [$mterm getName]
    }
  }
  puts [format "%s.lef: %s, %.2f x %.2f um, %d signal pins" $design [$master getName] \
          [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
          [llength $lef_pins]]
}

# ==============================================================================
# Timing models
# ==============================================================================

# Every signal pin of the abstract must be a pin of each model.
foreach corner $::env(VIEWS_CORNERS) {
  set library ${design}_$corner
  read_liberty $views/$library.lib

  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    puts "FAIL views: $library.lib holds no cell $design"
    incr failures
    continue
  }

  set model_pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    lappend model_pins [get_name $pin]
  }
  set absent {}
  foreach name $lef_pins {
    if {$name ni $model_pins} {
      lappend absent $name
    }
  }
  if {[llength $absent] > 0} {
    puts "FAIL views: $library.lib lacks pins [lrange $absent 0 9]"
    incr failures
  }
  # The arc sets of a library cell come back as one list element
  set arcs [llength [join [get_timing_edges -of_objects $cell]]]
  puts "$library.lib: cell $design, [llength $model_pins] pins, $arcs timing arcs"
  if {$arcs == 0} {
    puts "FAIL views: $library.lib has no timing arcs"
    incr failures
  }
}

if {$failures > 0} {
  error "$failures view checks failed"
}
