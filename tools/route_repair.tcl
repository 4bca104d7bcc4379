# ROUTED REPAIR
# Setup, hold and the electrical limits are repaired once more on parasitics extracted from the
# routed wires, and the touched nets are routed again. The hold margin covers the few
# picoseconds that a partition loses in flat timing against its own. The repair may spend
# more area per picosecond than its default price, since the partitions have room left.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 5 -hold_margin 10 -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
