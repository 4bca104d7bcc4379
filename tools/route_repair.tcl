# ROUTED REPAIR
# Setup, hold and the electrical limits are repaired once more on parasitics extracted from the
# routed wires, and the touched nets are routed again. The hold margin covers the few
# picoseconds that a partition loses in flat timing against its own. The repair may spend
# more area per picosecond than its default price, since the partitions have room left. A level
# may ask for more setup margin than the default 5 ps.
set_opt_config -area_per_period 20
set setup_margin [expr { [info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 5 }]
source $::env(HOLD_REPAIR_TCL)
repair_routed_timing -setup_margin $setup_margin -hold_margin 10 -all_gains -hold_args $::hold_repair_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
