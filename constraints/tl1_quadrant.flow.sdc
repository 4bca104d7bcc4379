# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en has no case analysis here, so that layout times the chain paths and repairs their hold together
# with the functional ones.

source [file join [file dirname [info script]] tl1_quadrant.interface.sdc]

# Layout times scan_en at the functional period here. The enable settles over a 10 ns shift cycle,
# where sign-off times it with its full budget, so the flow asks only that it arrive at the edge.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
