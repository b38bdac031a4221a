# ------------------------------------------------------------------------------
# extract.tcl  Extracted wires of a routed database, one SPEF a corner
# ------------------------------------------------------------------------------

# Extraction rewrites the wires in memory and drops the router's patches, so
# it runs in a session of its own on a database that is already saved. The
# stage that reads the SPEFs never extracts.
read_db $::env(EXTRACT_DB)

# Resistance of one cut, in ohms, from the kit's technology LEF. The
# platform's RC script sets a tenth of these for the estimate.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(EXTRACT_PREFIX).nominal.spef
write_spef $nominal

# Corner copies
# The slow corner is timed with maximum and the fast one with minimum
# capacitance, 12% either side of the kit's nominal rules, as sign-off
# scales them. Resistance stays nominal.
set stream [open $nominal]
set text   [read $stream]
close $stream
foreach {corner scale} $::env(RC_CORNER_SCALES) {
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
    error "no *C_UNIT 1 PF line in $nominal"
  }
  set stream [open $::env(EXTRACT_PREFIX).$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
file delete $nominal
