source [file join [file dirname [info script]] .. scripts pin_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr { [$die yMax] / double($dbu) }]
lassign $::env(TOP_ADDR_TAG_ORIGIN) addr_tag_x addr_tag_y
set addr_tag_east [expr { $addr_tag_x + $::env(ADDR_TAG_WIDTH) }]
set addr_tag_north [expr { $addr_tag_y + $::env(ADDR_TAG_HEIGHT) }]
set quadrant_x $::env(TOP_QUADRANT_X)
set stack_south [lindex $::env(TOP_QUADRANT_Y) 0]
set stack_north [expr { [lindex $::env(TOP_QUADRANT_Y) 3] + $::env(QUADRANT_HEIGHT) }]

# WEST
# Quads enter at the north end, above the address/tag column, where the quad-in queue sits.
# APB, clocks, resets and scan take the rest of the north-west corner.
set quad_in [concat [bus_bits quad_in_valid] [bus_bits quad_in_ready] [bus_bits quad_in_format] \
  [bus_bits quad_in_tag] [bus_bits quad_in_u] [bus_bits quad_in_v] [bus_bits quad_in_base] \
  [bus_bits quad_in_pitch]]
set split [expr { $addr_tag_north + 0.4 * ($die_top - $addr_tag_north) }]
place_pin_span $quad_in west {M4 M6} $split [expr { $die_top - 1.0 }]
set control [concat [bus_bits clk] [bus_bits rst_n] [bus_bits pclk] [bus_bits presetn] \
  [bus_bits scan_en] [bus_bits scan_in] [bus_bits scan_out] \
  [bus_bits apb_psel] [bus_bits apb_penable] [bus_bits apb_pwrite] [bus_bits apb_paddr] \
  [bus_bits apb_pwdata] [bus_bits apb_prdata] [bus_bits apb_pready] [bus_bits apb_pslverr]]
place_pin_span $control west {M4 M6} [expr { $addr_tag_north + 1.0 }] $split

# EAST
# Texels tap by tap along the quadrant stack, in the order of the quadrants' gather pins,
# with the handshake and tag in the middle.
set words [bus_slices texel_out_data 16]
set middle [expr { ($stack_south + $stack_north) / 2.0 }]
place_pin_span [concat {*}[lrange $words 0 7]] east {M4 M6} $stack_south [expr { $middle - 2.0 }]
place_pin_span [concat [bus_bits texel_out_valid] [bus_bits texel_out_ready] [bus_bits texel_out_tag]] \
  east {M4} [expr { $middle - 2.0 }] [expr { $middle + 2.0 }]
place_pin_span [concat {*}[lrange $words 8 15]] east {M4 M6} [expr { $middle + 2.0 }] $stack_north

# SOUTH
# Fill words enter under quadrant 0, each below the SRAM pair of its local bank, so that the
# strip of fill registers feeds the quadrants straight up. The four quadrants' words of one
# local bank are interleaved bit by bit, so that each bit enters under the quadrants' own pin
# for it. With the words side by side, bits ran up to 35 um along the strip, and global
# routing overflowed there. Line requests leave under the address/tag column.
set fill_words [bus_slices fill_data 16]
set bank_west [expr { $quadrant_x + $::env(QUADRANT_BANK_WEST) }]
set bank_pitch $::env(QUADRANT_BANK_PITCH)
for { set local 0 } { $local < 4 } { incr local } {
  set ports {}
  set width [llength [lindex $fill_words $local]]
  for { set bit 0 } { $bit < $width } { incr bit } {
    for { set quadrant 0 } { $quadrant < 4 } { incr quadrant } {
      lappend ports [lindex $fill_words [expr { 4 * $quadrant + $local }] $bit]
    }
  }
  set west [expr { $bank_west + $local * $bank_pitch + 1.0 }]
  set east [expr { $bank_west + ($local + 1) * $bank_pitch - 1.0 }]
  if { $local == 1 } {
    set east [expr { $east - 2.0 }]
  }
  if { $local == 2 } {
    set west [expr { $west + 2.0 }]
  }
  place_pin_span $ports south {M5 M7} $west $east
}
set boundary [expr { $bank_west + 2 * $bank_pitch }]
place_pin_span [concat [bus_bits fill_valid] [bus_bits fill_ready] [bus_bits fill_slot]] \
  south {M5} [expr { $boundary - 3.0 }] [expr { $boundary + 3.0 }]

set line [concat [bus_bits line_req_valid] [bus_bits line_req_ready] [bus_bits line_req_addr] \
  [bus_bits line_req_slot]]
place_pin_span $line south {M5} [expr { $addr_tag_x + 1.0 }] [expr { $addr_tag_east - 1.0 }]

check_pins_placed
