# The flow reads a canonical copy of the constraints, in which a name that matched nothing
# has silently gone. Read the committed file once more with every object query made strict,
# so that such a name stops the floorplan.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
  rename $query strict_$query
  proc $query { args } [string map [list QUERY $query] {
    set objects [strict_QUERY {*}$args]
    if { $objects == {} && [lsearch -exact $args -quiet] < 0 } {
      error "constraint names nothing: QUERY $args"
    }
    return $objects
  }]
}

set failed [catch { read_sdc $::env(FLOW_SDC_SOURCE) } message]

foreach query $strict_queries {
  rename $query {}
  rename strict_$query $query
}
if { $failed } {
  error $message
}
