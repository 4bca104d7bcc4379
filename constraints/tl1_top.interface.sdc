# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port delays count from the mean clock arrival at the registers: the clock itself before the tree, and a
# reference pin after it. The flow sources the constraints again once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# QUAD IN
set quad_in [get_ports {quad_in_valid quad_in_u[*] quad_in_v[*] quad_in_base[*] quad_in_pitch[*] quad_in_format
    quad_in_tag[*]}]
set_input_delay {*}$core -max 400 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max 400 [get_ports quad_in_ready]
set_output_delay {*}$core -min 0 [get_ports quad_in_ready]

# TEXELS OUT
set texel_out [get_ports {texel_out_valid texel_out_data[*] texel_out_tag[*]}]
set_output_delay {*}$core -max 450 $texel_out
set_output_delay {*}$core -min 0 $texel_out
set_input_delay {*}$core -max 450 [get_ports texel_out_ready]
set_input_delay {*}$core -min 0 [get_ports texel_out_ready]

# LINE REQUEST
set line_req [get_ports {line_req_valid line_req_addr[*] line_req_slot[*]}]
set_output_delay {*}$core -max 450 $line_req
set_output_delay {*}$core -min 0 $line_req
set_input_delay {*}$core -max 450 [get_ports line_req_ready]
set_input_delay {*}$core -min 0 [get_ports line_req_ready]

# FILL
set fill [get_ports {fill_valid fill_slot[*] fill_data[*]}]
set_input_delay {*}$core -max 450 $fill
set_input_delay {*}$core -min 0 $fill
set_output_delay {*}$core -max 450 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN
# The chains of the partitions cross the top on wires alone, so their ports leave 250 ps of a partition's 650 to
# the top's routing. Chain 13 is the APB domain's.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$apb -max 400 [get_ports {scan_in[13]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$apb -max 400 [get_ports {scan_out[13]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[13]}]

# ASYNCHRONOUS RESETS
# rst_n and presetn are synchronized inside, so their paths are bounded to one core period and have no hold check.
# Each takes an arrival at the edge of its own domain, without which the timer leaves the bound unchecked.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing passes a synchronizer or a word held under a synchronized
# handshake, so it is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
