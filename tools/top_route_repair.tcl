# ROUTED REPAIR OF THE TOP
# As for the partitions, setup, hold and the electrical limits are repaired once more on
# extracted parasitics and the touched nets are routed again, with the top's repair settings
# and the repair's own price of area per picosecond. It keeps 12 ps of setup in hand, since the
# top must keep 5 ps at sign-off and in flat timing, and ended at +5.6 ps with the 5 ps margin of
# the partitions. Its hold margin is 15 ps: on the layouts of the partitions' recovery, sign-off
# read the address/tag partition's line outputs into the line port 6.3 ps under this repair's
# own figure, and the fill inputs 5.4 ps under it, which left +4.0 ps against the 5 ps bar.
source $::env(TOP_REPAIR_TCL)
repair_routed_timing -setup_margin 12 -hold_margin 15 -all_gains -hold_args $::hold_repair_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The base is laid out against the ECO revision's 550 ps on texel_out_ready, and the repair
# above can stop on those paths with a miss that sign-off of the base sees left behind them (on
# the layout of commit 41041ed, -18.9 ps from the collector's advance register into quadrant 0,
# with rounds undone at -46.8 ps on the return stage's clock gates). A second repair holds the
# input to sign-off's 450 ps, after the constraints are read again as the partitions' routed
# repair reads them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports texel_out_ready]
repair_routed_timing -setup_margin 12 -hold_margin 15 -all_gains -hold_args $::hold_repair_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
