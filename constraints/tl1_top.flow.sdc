# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan_en has no case analysis here, so that layout times the chain paths and repairs their hold together
# with the functional ones.

source [file join [file dirname [info script]] tl1_top.interface.sdc]

# scan_en changes only between shift and capture, with a whole 10 ns shift cycle to settle. Layout times it
# over ten core periods and keeps its hold check at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Into the pclk domain the multicycle still leaves one core period, which made these paths the
# worst of the layout and held the repair off the functional ones. Functional mode holds scan_en
# low, and shift mode times it at 10 ns on both clocks, so layout gives these paths 5 ns.
set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks pclk]

# FILL WORD
# The fill port register loads a line two or more edges before the address/tag partition takes its slot, and four
# or more before the quadrants take its words, since the lookup enters that partition through a register and
# fill_accept leaves it from one. The tl1_fill_port assertions check both. These paths are timed over two core
# periods and keep their hold check at the launch edge.
set fill_word [get_cells {u_fill_port.data_q* u_fill_port.slot_q*}]
set_multicycle_path -setup 2 -from $fill_word
set_multicycle_path -hold 1 -from $fill_word

# RETURN HANDSHAKE
# The ECO revision leaves texel_out_ready 100 ps less inside, and its script may only resize the cells
# on the way to the return stage's clock gates, where one enable net fans out along the east strip.
# Layout of the base therefore takes the revision's budget on this input, and sign-off of the base
# still holds it to 450 ps.
set_input_delay {*}$core -max 550 [get_ports texel_out_ready]

# QUAD IN
# Flat timing of the hierarchy counts port budgets from the mean clock arrival over the registers of every
# level, which the partitions' registers put about 18 ps after the top's own mean. The quad-in head registers
# are clocked ahead of the mean for hold, so quad_in_valid into them is the closest path of flat timing, and
# layout takes 20 ps more outside than sign-off.
set_input_delay {*}$core -max 420 $quad_in
