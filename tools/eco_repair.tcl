# ECO REPAIR
# Setup, hold and the electrical limits are repaired on extracted parasitics, and the changed nets
# are routed again. Ends under 15 ps of hold get hold cells and ends over it get none, and setup
# is mended by sizing and threshold swaps without new buffers, since every added cell counts
# against the revision's share of changed cells. With no hold margin, quad-in paths whose hold
# cell was already the longest kept 3.7 ps. On the base of the area recovery, a setup repair on placement estimates saw
# -105 ps where extraction read -17 ps and put in 1,398 buffers, and the routed repair's buffering
# put in 1,147 buffers for 1 ps on three clock gate enables. With a 10 ps margin on the layouts of
# the partitions' recovery, sign-off read 0.6 ps on texel_out_ready into the skid register and
# 2.4 ps on the quad inputs, where this repair had read 10.2 ps.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
if { [info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY) } {
  return
}

repair_routed_timing -setup_margin 5 -hold_margin 15 -hold_args {-hold_missed_only} \
  -repair_args {-skip_buffering} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
