name,figure,value
tl1_quadrant,bench_cycles,5529
tl1_quadrant,bench_idle_end_ns,5138
tl1_quadrant,bench_idle_start_ns,4138
tl1_quadrant,bench_load_end_ns,3358
tl1_quadrant,bench_load_start_ns,1358
tl1_quadrant,bench_quads_per_cycle,1
tl1_quadrant,cell_area_um2,3224.78
tl1_quadrant,core_area_um2,16894.1
tl1_quadrant,die_area_um2,17554.3
tl1_quadrant,excepted_endpoints,0
tl1_quadrant,exceptions,2
tl1_quadrant,hold_slack_ns,0.014887
tl1_quadrant,period_ns,1
tl1_quadrant,power_mw,50.5588
tl1_quadrant,setup_slack_ns,0.042167
tl1_quadrant,synth_cells,14345
tl1_quadrant,timed_endpoints,23156
tl1_quadrant,wire_length_um,194011
