# ROUTED REPAIR OF THE TOP
# As for the partitions, setup, hold and the electrical limits are repaired once more on
# extracted parasitics and the touched nets are routed again, with the top's repair settings
# and the repair's own price of area per picosecond. It keeps 12 ps of setup in hand, since the
# top must keep 5 ps at sign-off and in flat timing, and ended at +5.6 ps with the 5 ps margin of
# the partitions.
source $::env(TOP_REPAIR_TCL)
repair_routed_timing -setup_margin 12 -hold_margin 10 -all_gains -hold_args $::hold_repair_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
