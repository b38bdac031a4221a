# ------------------------------------------------------------------------------
# routing.tcl  Routing layers and global-routing adjustments
# ------------------------------------------------------------------------------

# Metal1 carries the cell rails and pins, and Metal2 and Metal3 most of the
# pin access, so global routing leaves them sparse and detailed routing
# converges in fewer passes. Clock nets stay on Metal4 and Metal5, as the
# tree was timed. The route stage and every ECO round use the same layers
# and adjustments, with sram_adjustments (layer and share) over every SRAM.
proc set_routing_adjustments {sram_adjustments} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(ROUTE_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach {x0 y0 x1 y1 layer adjustment} $::env(ROUTE_REGION_ADJUSTMENTS) {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
  }
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $um}}]
      foreach {layer adjustment} $sram_adjustments {
        set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
      }
    }
  }
}
