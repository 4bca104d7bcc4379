# PORT BUDGETS AFTER ROUTING
# The port delays count from a register at the mean clock arrival, picked when the tree was
# built. Hold repair and routing move the arrivals by some picoseconds, which the last repair
# would not see, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]

source $::env(ROUTE_REPAIR_TCL)
