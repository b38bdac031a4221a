# ------------------------------------------------------------------------------
# views_spef.tcl  Extraction of the final database for hand-off
# ------------------------------------------------------------------------------

read_db $::env(FLOW_BUILD)/final.odb

# ==============================================================================
# Via resistance
# ==============================================================================

# The platform's RC settings leave a tenth of the kit's resistance per cut on
# the via layers of the database, and generated vias take theirs from there.
# The kit's values are set again before extraction, and the database is not
# written back.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  Cont    22.0
  Via1    20.0
  Via2    20.0
  Via3    20.0
  Via4    20.0
  TopVia1  4.0
  TopVia2  2.2
} {
  [$tech findLayer $layer] setResistance $ohms
}

# ==============================================================================
# Extraction
# ==============================================================================

extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
