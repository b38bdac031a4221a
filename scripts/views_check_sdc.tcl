# ------------------------------------------------------------------------------
# views_check_sdc.tcl  One mode's merged constraints on the final database
# ------------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# A warning here is a constraint that matches nothing or is dropped, so it
# fails the view as an error would.
set sdc $::env(VIEWS_SDC)
set ::clock_tree_built 1
tee -variable messages [list read_sdc $sdc]

set warnings [regexp -all -line {^\[WARNING} $messages]
set clocks [llength [all_clocks]]
puts "[file tail $sdc]: $clocks clocks, $warnings warnings"

if {$warnings > 0 || $clocks == 0} {
  error "FAIL views: [file tail $sdc] does not read cleanly"
}
