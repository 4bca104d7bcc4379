# ROUTED REPAIR OF THE TOP
# As for the partitions, setup, hold and the electrical limits are repaired once more on
# extracted parasitics and the touched nets are routed again, with the top's repair settings
# and the repair's own price of area per picosecond.
source $::env(TOP_REPAIR_TCL)
repair_routed_timing -setup_margin 5 -hold_margin 10 -all_gains -hold_args $::hold_repair_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
