# The stock report reads the SPEF once for all corners, which leaves hold at the fast corner a
# few picoseconds off. Each corner reads it again here before the figures are written.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
write_clock_report $::env(REPORTS_DIR)/6_final_clock.rpt
