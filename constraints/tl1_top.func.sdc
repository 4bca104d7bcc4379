# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Functional mode holds scan_en low, so the scan multiplexers pass D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tl1_top.interface.sdc]

# FILL WORD
# The fill port register loads a line two or more edges before the address/tag partition takes its slot, and four
# or more before the quadrants take its words, since the lookup enters that partition through a register and
# fill_accept leaves it from one. The tl1_fill_port assertions check both. These paths are timed over two core
# periods and keep their hold check at the launch edge.
set fill_word [get_cells {u_fill_port.data_q* u_fill_port.slot_q*}]
set_multicycle_path -setup 2 -from $fill_word
set_multicycle_path -hold 1 -from $fill_word
