# ------------------------------------------------------------------------------
# patch_route.tcl  ECO 1 detailed routing, one call of the router a session
# ------------------------------------------------------------------------------
# The patch stage (irq_sources.tcl) leaves the release's wires FIXED in
# patch_groute.odb and their encodings in patch_kept.txt, except for the
# nets with Metal1 across new cells, which it lists in
# patch_freed_start.txt and leaves ROUTED. Call 1 routes the
# patch's nets around them for ECO1_FIXED_PASSES passes. A marker that is
# left is one that only a release wire can clear: the release nets that it
# names are set ROUTED, so that the router may move them, and the next call
# goes on from there for ECO_ROUTE_PASSES passes, up to ECO1_ROUTE_CALLS
# calls. Each call is a session of its own, since the router keeps the nets
# that it has read once, FIXED ones included, for the rest of a session: in
# the first attempt at run E7 a second call in the same session moved none
# of the nets freed for it. The last call sets every kept wire ROUTED again,
# checks it against patch_kept.txt and writes patch.odb and
# patch_route.done.

source $::env(FLOW_DIR)/open.tcl
source [file join [file dirname [file normalize [info script]]] wire_type.tcl]

set call    $::env(ECO_ROUTE_CALL)
set input   [expr {$call == 1 ? "patch_groute" : "patch_route_[expr {$call - 1}]"}]
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/$input.odb
set block [ord::get_db_block]

# Kept wires by name, without those that earlier calls freed
set kept [dict create]
set stream [open $build/patch_kept.txt]
while {[gets $stream line] >= 0} {
  dict set kept [lindex $line 0] [lindex $line 1]
}
close $stream
# Nets freed by the patch stage (patch_freed_start.txt, call 0) and by the
# calls before this one (patch_freed.txt)
set freed [dict create]
foreach list {patch_freed_start.txt patch_freed.txt} {
  if {![file exists $build/$list]} {
    if {$list eq "patch_freed_start.txt"} {
      error "eco1: $build/$list is missing"
    }
    continue
  }
  set stream [open $build/$list]
  while {[gets $stream line] >= 0} {
    dict set freed [lindex $line 0] [lindex $line 1]
    dict unset kept [lindex $line 0]
  }
  close $stream
}
if {[dict size $kept] == 0} {
  error "eco1: $build/patch_kept.txt names no kept wire"
}

# The markers of a detailed-route report, each as its type, layer, box and
# the nets that it names
proc drc_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {- type srcs box layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    set nets {}
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[string match net:* $src]} {
        lappend nets [string range $src 4 end]
      }
    }
    lappend markers [list $type $layer $box $nets]
  }
  if {[llength $markers] != [regexp -all {violation type} $text]} {
    error "eco1: $report has markers that could not be read"
  }
  return $markers
}

set passes [expr {$call == 1 ? $::env(ECO1_FIXED_PASSES) : $::env(ECO_ROUTE_PASSES)}]
set_thread_count $::env(NUM_CORES)
file delete -force $reports/eco1_drc.rpt
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter $passes -verbose 1
if {[file exists $reports/eco1_drc.rpt]} {
  file copy -force $reports/eco1_drc.rpt $reports/eco1_drc_$call.rpt
}

# Each marker, with what each net that it names is: a kept release net
# (freed now), one that an earlier call freed, or one of the patch's
set markers [drc_markers $reports/eco1_drc.rpt]
set newly {}
set freed_list [open $build/patch_freed.txt a]
foreach marker $markers {
  lassign $marker type layer box names
  set kinds {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      lappend kinds "$name (not found)"
    } elseif {[dict exists $kept [$net getName]]} {
      lappend kinds "$name (kept, freed)"
      dict unset kept [$net getName]
      dict set freed [$net getName] $call
      puts $freed_list [list [$net getName] $call]
      set_wire_type $net ROUTED
      lappend newly [$net getName]
    } elseif {[dict exists $freed [$net getName]]} {
      lappend kinds "$name (freed before)"
    } else {
      lappend kinds "$name (patch)"
    }
  }
  puts "eco1: call $call marker: $type on $layer at $box: [join $kinds {, }]"
}
close $freed_list
puts "eco1: detailed route call $call, $passes passes, [llength $markers] markers,\
      [llength $newly] release nets freed"
if {[llength $markers] && [llength $newly] && $call < $::env(ECO1_ROUTE_CALLS)} {
  save_stage patch_route_$call
  exit
}

# Last call: the kept wires are ROUTED again, each as it was
check_kept_wires $block $kept
puts "eco1: [dict size $kept] kept wires are ROUTED again and unchanged;\
      [dict size $freed] release nets were freed for the router: [dict keys $freed]"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [wire_types [$net getWire]] ne "ROUTED"} {
    error "eco1: [$net getName] has wire types [wire_types [$net getWire]] after routing"
  }
}

set violations [llength $markers]
puts "eco1: detailed route, $violations violations"
puts "eco1: [check_antennas -report_file $reports/eco1_antennas.txt] nets break antenna rules"
if {$violations > 0} {
  write_db $build/patch_failed.odb
  error "eco1: detailed routing of the patch left $violations violations"
}

save_stage patch
close [open $build/patch_route.done w]
