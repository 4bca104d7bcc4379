name,figure,value
tl1_addr_tag,bench_cycles,5529
tl1_addr_tag,bench_idle_end_ns,5138
tl1_addr_tag,bench_idle_start_ns,4138
tl1_addr_tag,bench_load_end_ns,3358
tl1_addr_tag,bench_load_start_ns,1358
tl1_addr_tag,bench_quads_per_cycle,1
tl1_addr_tag,cell_area_um2,4243.06
tl1_addr_tag,core_area_um2,9445.13
tl1_addr_tag,die_area_um2,10147.1
tl1_addr_tag,excepted_endpoints,0
tl1_addr_tag,exceptions,2
tl1_addr_tag,hold_slack_ns,0.009745
tl1_addr_tag,period_ns,1
tl1_addr_tag,power_mw,39.6476
tl1_addr_tag,setup_slack_ns,0.024861
tl1_addr_tag,synth_cells,25281
tl1_addr_tag,timed_endpoints,21438
tl1_addr_tag,wire_length_um,272102
tl1_quadrant,bench_cycles,5529
tl1_quadrant,bench_idle_end_ns,5138
tl1_quadrant,bench_idle_start_ns,4138
tl1_quadrant,bench_load_end_ns,3358
tl1_quadrant,bench_load_start_ns,1358
tl1_quadrant,bench_quads_per_cycle,1
tl1_quadrant,cell_area_um2,3071.06
tl1_quadrant,core_area_um2,16422.2
tl1_quadrant,die_area_um2,17068.5
tl1_quadrant,excepted_endpoints,0
tl1_quadrant,exceptions,2
tl1_quadrant,hold_slack_ns,0.007101
tl1_quadrant,period_ns,1
tl1_quadrant,power_mw,50.3499
tl1_quadrant,setup_slack_ns,0.048621
tl1_quadrant,synth_cells,14345
tl1_quadrant,timed_endpoints,23156
tl1_quadrant,wire_length_um,196755
tl1_top,bench_cycles,5529
tl1_top,bench_idle_end_ns,5138
tl1_top,bench_idle_start_ns,4138
tl1_top,bench_load_end_ns,3358
tl1_top,bench_load_start_ns,1358
tl1_top,bench_quads_per_cycle,1
tl1_top,cell_area_um2,4110.85
tl1_top,core_area_um2,106775
tl1_top,die_area_um2,108279
tl1_top,excepted_endpoints,4516
tl1_top,exceptions,10
tl1_top,hold_slack_ns,0.012466
tl1_top,max_delays_ns,1
tl1_top,multicycles,3
tl1_top,period_ns,1
tl1_top,power_mw,253.991
tl1_top,setup_slack_ns,0.023024
tl1_top,synth_cells,17194
tl1_top,timed_endpoints,30370
tl1_top,wire_length_um,814054
tl1_top-eco,bench_cycles,5529
tl1_top-eco,bench_idle_end_ns,5138
tl1_top-eco,bench_idle_start_ns,4138
tl1_top-eco,bench_load_end_ns,3358
tl1_top-eco,bench_load_start_ns,1358
tl1_top-eco,bench_quads_per_cycle,1
tl1_top-eco,cell_area_um2,4109.34
tl1_top-eco,core_area_um2,106775
tl1_top-eco,die_area_um2,108279
tl1_top-eco,excepted_endpoints,4516
tl1_top-eco,exceptions,10
tl1_top-eco,hold_slack_ns,0.010613
tl1_top-eco,max_delays_ns,1
tl1_top-eco,multicycles,3
tl1_top-eco,period_ns,1
tl1_top-eco,power_mw,254.015
tl1_top-eco,setup_slack_ns,0.013544
tl1_top-eco,synth_cells,17194
tl1_top-eco,timed_endpoints,30370
tl1_top-eco,wire_length_um,817347
