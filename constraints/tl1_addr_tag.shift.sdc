# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan_en high, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tl1_addr_tag.interface.sdc]
