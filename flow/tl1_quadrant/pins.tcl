source [file join [file dirname [info script]] .. scripts pin_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_west $::env(QUADRANT_BANK_WEST)
set bank_pitch $::env(QUADRANT_BANK_PITCH)

# WEST
# Requests bank by bank from the south, at the heights where the address/tag partition
# drives them, then clock, reset and scan up to the SRAM row.
lassign $::env(QUADRANT_REQUEST_SPAN) request_low request_high
set requests [bus_slices {req_valid req_slot req_mask req_lane req_seq req_wait} 4]
place_pin_span [concat {*}$requests] west {M4 M6} $request_low $request_high

set control [concat [bus_bits rst] [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out]]
place_pin_span $control west {M4} [expr { $request_high + 0.5 }] [expr { $::env(SRAM_ROW_Y) - 1.5 }]
place_pin_span [bus_bits clk] west {M4} [expr { $::env(SRAM_ROW_Y) - 1.5 }] [expr { $::env(SRAM_ROW_Y) - 0.5 }]

# EAST
# Gather outputs tap by tap, mask bit first, with the collection handshake in the middle.
set die_top [expr { [[$block getDieArea] yMax] / double($dbu) }]
set masks [bus_slices gather_mask 16]
set words [bus_slices gather_data 16]
set taps {}
for { set tap 0 } { $tap < 16 } { incr tap } {
  lappend taps [concat [lindex $masks $tap] [lindex $words $tap]]
}
set middle [expr { $die_top / 2.0 }]
place_pin_span [concat {*}[lrange $taps 0 7]] east {M4 M6} 0.5 [expr { $middle - 0.6 }]
place_pin_span [concat [bus_bits clear_now] [bus_bits clear_next] [bus_bits advance] [bus_bits advance_last]] \
  east {M4} [expr { $middle - 0.6 }] [expr { $middle + 0.6 }]
place_pin_span [concat {*}[lrange $taps 8 15]] east {M4 M6} [expr { $middle + 0.6 }] [expr { $die_top - 0.5 }]

# SOUTH
# Each bank's fill word under its SRAM pair, slot and handshake between banks 1 and 2.
set words [bus_slices fill_data 4]
for { set bank 0 } { $bank < 4 } { incr bank } {
  set west [expr { $bank_west + $bank * $bank_pitch + 1.0 }]
  set east [expr { $bank_west + ($bank + 1) * $bank_pitch - 1.0 }]
  if { $bank == 1 } {
    set east [expr { $east - 2.0 }]
  }
  if { $bank == 2 } {
    set west [expr { $west + 2.0 }]
  }
  place_pin_span [lindex $words $bank] south {M5} $west $east
}
set boundary [expr { $bank_west + 2 * $bank_pitch }]
place_pin_span [concat [bus_bits fill_valid] [bus_bits fill_slot] [bus_bits fill_idle]] \
  south {M5} [expr { $boundary - 3.0 }] [expr { $boundary + 3.0 }]

check_pins_placed
