source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
write_clock_report $::env(REPORTS_DIR)/5_1_grt_clock.rpt
