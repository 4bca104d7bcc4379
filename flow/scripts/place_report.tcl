set report_file $::env(REPORTS_DIR)/3_place_timing.rpt

# SUMMARY
report_worst_slack -max -digits 1 > $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_design_area >> $report_file

# PATHS
# The worst endpoints with their start points, then the worst path in full.
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format summary >> $report_file
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 10 -format summary >> $report_file

# FUNCTIONAL MODE
# The flow constraints leave scan_en free, so that shift paths are repaired too. Functional
# mode holds it low, as in the sign-off constraints.
set_case_analysis 0 [get_ports scan_en]
set report [open $report_file a]
puts $report "\nFunctional mode, scan_en low"
close $report
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format summary >> $report_file
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report_file
unset_case_analysis [get_ports scan_en]
