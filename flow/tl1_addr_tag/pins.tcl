source [file join [file dirname [info script]] .. scripts pin_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set origin_y [lindex $::env(TOP_ADDR_TAG_ORIGIN) 1]
set quadrant_y {}
foreach y $::env(TOP_QUADRANT_Y) {
  lappend quadrant_y [expr { $y - $origin_y }]
}

# EAST
# Bank b's requests leave at the heights where quadrant b >> 2 takes them, in the order
# of its west face. The collection handshake uses the channel between quadrants 2 and 3.
lassign $::env(QUADRANT_REQUEST_SPAN) request_low request_high
set requests [bus_slices {req_valid req_slot req_mask req_lane req_seq req_wait} 16]
for { set quadrant 0 } { $quadrant < 4 } { incr quadrant } {
  set base [lindex $quadrant_y $quadrant]
  set banks [lrange $requests [expr { 4 * $quadrant }] [expr { 4 * $quadrant + 3 }]]
  place_pin_span [concat {*}$banks] east {M4 M6} \
    [expr { $base + $request_low }] [expr { $base + $request_high }]
}
set channel [expr { [lindex $quadrant_y 2] + $::env(QUADRANT_HEIGHT) }]
place_pin_span [concat [bus_bits done_valid] [bus_bits done_lanes] [bus_bits collected]] \
  east {M4} [expr { $channel + 1.0 }] [expr { [lindex $quadrant_y 3] - 1.0 }]

# NORTH
# Quads come in from the top's quad-in queue in the north-west corner. Status and events
# go to the APB registers beside it.
set quad [concat [bus_bits quad_valid] [bus_bits quad_ready] [bus_bits quad_format] \
  [bus_bits quad_u] [bus_bits quad_v] [bus_bits quad_base] [bus_bits quad_pitch]]
place_pin_span $quad north {M5} 1.0 [expr { $die_east * 0.7 }]
set status [concat [bus_bits invalidate] [bus_bits init_busy] [bus_bits busy] \
  [bus_bits miss_outstanding] [bus_bits ev_hits] [bus_bits ev_pending_hits] [bus_bits ev_misses] \
  [bus_bits ev_tag_conflict] [bus_bits ev_bank_conflict]]
place_pin_span $status north {M5} [expr { $die_east * 0.7 }] [expr { $die_east - 1.0 }]

# WEST
set control [concat [bus_bits clk] [bus_bits rst] [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
place_pin_span $control west {M4} [expr { $die_top - 12.0 }] [expr { $die_top - 8.0 }]

# SOUTH
# Line requests and the fill handshake, towards the top's port registers.
set line [concat [bus_bits line_valid] [bus_bits line_ready] [bus_bits line_addr] [bus_bits line_slot]]
place_pin_span $line south {M5} 1.0 [expr { $die_east * 0.6 }]
set fill [concat [bus_bits fill_valid] [bus_bits fill_slot] [bus_bits fill_accept] \
  [bus_bits fill_drop] [bus_bits fill_drained]]
place_pin_span $fill south {M5} [expr { $die_east * 0.6 }] [expr { $die_east - 1.0 }]

check_pins_placed
