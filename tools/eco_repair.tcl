# ECO REPAIR
# Setup is repaired once on extracted parasitics, with only the freed cells able to move, and the
# changed nets are routed again. The routed repair then mends what routing moved. Hold is not
# padded beyond what fails, since every added cell counts against the revision's share of
# changed cells.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
if { [info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY) } {
  return
}

set_opt_config -area_per_period 100
global_route -start_incremental
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt -verbose 1

repair_routed_timing -setup_margin 5 -hold_margin -0.1 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
