# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The data-bank SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port delays count from the mean clock arrival at the registers: the clock itself before the tree, and a
# reference pin after it. The flow sources the constraints again once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET AND SCAN
set reset_scan_in [get_ports {rst scan_en scan_in[*]}]
set_input_delay {*}$outside -max 650 $reset_scan_in
set_input_delay {*}$outside -min 0 $reset_scan_in
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# REQUESTS
# The valid, slot and sequence bits are compared with the held fill word and the collection
# position in the cycle they arrive, so they get the 350 ps budget of an input that feeds logic.
set requests_logic [get_ports {req_valid[*] req_slot[*] req_seq[*]}]
set_input_delay {*}$outside -max 350 $requests_logic
set_input_delay {*}$outside -min 0 $requests_logic

set requests [get_ports {req_mask[*] req_lane[*] req_wait[*]}]
set_input_delay {*}$outside -max 650 $requests
set_input_delay {*}$outside -min 0 $requests

# FILL
set fill_in [get_ports {fill_valid fill_slot[*] fill_data[*]}]
set_input_delay {*}$outside -max 650 $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max 650 [get_ports fill_idle]
set_output_delay {*}$outside -min 0 [get_ports fill_idle]

# COLLECTION
# advance and advance_last enable the gather register without a flop of their own, so they arrive 350 ps
# after the edge.
set collect_in [get_ports {advance advance_last}]
set_input_delay {*}$outside -max 350 $collect_in
set_input_delay {*}$outside -min 0 $collect_in

set collect_out [get_ports {clear_now clear_next gather_data[*] gather_mask[*]}]
set_output_delay {*}$outside -max 650 $collect_out
set_output_delay {*}$outside -min 0 $collect_out
