# QUAD IN AND TEXELS OUT
# The floorplan revision that moves quad in to the north edge leaves the outside 500 ps of quad in and
# 550 ps of texels out. The minimum delays and every other budget stay as in the base revision.
set core [at_mean_arrival clk]
set quad_in [get_ports {quad_in_valid quad_in_u[*] quad_in_v[*] quad_in_base[*] quad_in_pitch[*] quad_in_format
    quad_in_tag[*]}]
set_input_delay {*}$core -max 500 $quad_in
set_output_delay {*}$core -max 500 [get_ports quad_in_ready]

set texel_out [get_ports {texel_out_valid texel_out_data[*] texel_out_tag[*]}]
set_output_delay {*}$core -max 550 $texel_out
set_input_delay {*}$core -max 550 [get_ports texel_out_ready]
