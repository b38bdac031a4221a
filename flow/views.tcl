# ------------------------------------------------------------------------------
# views.tcl  Hand-off netlists and chip LEF
# ------------------------------------------------------------------------------

read_db $::env(FLOW_BUILD)/final.odb
set views $::env(VIEWS_DIR)

# ==============================================================================
# Netlists
# ==============================================================================

# Physical-only masters are found by their LEF class, so that fill, antenna
# diodes, pad fillers, corners and bond pads drop out of the logical netlist
# whatever cells the later stages choose.
set physical_types {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP
                    ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    lappend physical_masters [$master getName]
  }
}
set physical_masters [lsort -unique $physical_masters]
puts "physical-only masters: $physical_masters"

write_verilog -remove_cells $physical_masters $views/frogmouth.v
write_verilog -include_pwr_gnd $views/frogmouth_physical.v

# ==============================================================================
# Abstract
# ==============================================================================

# The pad ring and the core grid leave no routing channel over the die, so
# every layer that the chip uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $views/frogmouth.lef
