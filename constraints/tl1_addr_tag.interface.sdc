# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The tag SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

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

# QUAD IN
# The quad inputs come from the head of the top's quad-in queue and feed stage 1 logic directly, so they
# arrive 350 ps after the edge.
set quad_in [get_ports {quad_valid quad_u[*] quad_v[*] quad_base[*] quad_pitch[*] quad_format}]
set_input_delay {*}$outside -max 350 $quad_in
set_input_delay {*}$outside -min 0 $quad_in
set_output_delay {*}$outside -max 650 [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]

# REQUESTS AND COLLECTION
set requests [get_ports {req_valid[*] req_slot[*] req_mask[*] req_lane[*] req_seq[*] req_wait[*]
    done_valid done_lanes[*]}]
set_output_delay {*}$outside -max 650 $requests
set_output_delay {*}$outside -min 0 $requests
set_input_delay {*}$outside -max 650 [get_ports collected]
set_input_delay {*}$outside -min 0 [get_ports collected]

# LINE REQUEST
set line_out [get_ports {line_valid line_addr[*] line_slot[*]}]
set_output_delay {*}$outside -max 650 $line_out
set_output_delay {*}$outside -min 0 $line_out
set_input_delay {*}$outside -max 650 [get_ports line_ready]
set_input_delay {*}$outside -min 0 [get_ports line_ready]

# FILL AND CONTROL
set control_in [get_ports {fill_valid fill_slot[*] fill_drained invalidate}]
set_input_delay {*}$outside -max 650 $control_in
set_input_delay {*}$outside -min 0 $control_in
set control_out [get_ports {fill_accept fill_drop init_busy busy miss_outstanding}]
set_output_delay {*}$outside -max 650 $control_out
set_output_delay {*}$outside -min 0 $control_out

# EVENTS
set events [get_ports {ev_hits[*] ev_pending_hits[*] ev_misses[*] ev_tag_conflict ev_bank_conflict}]
set_output_delay {*}$outside -max 650 $events
set_output_delay {*}$outside -min 0 $events
