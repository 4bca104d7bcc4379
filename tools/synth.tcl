lassign $argv level out_dir sdc_file black_boxes
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF). The SRAM views are in ns and pF.
# RVT and LVT meet the clock at every level, and layout reads the same two, so SLVT stays out.
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x28.lef

# CELLS
# Slim cells crowd the pins, as in the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Only flops with a scan twin are used: DFFHQN and DFFLQN become SDFH and SDFL in layout. DFFHQx4, DFFLQx4 and the
# flop with asynchronous set and reset have none.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# One clock gate, the smallest RVT one, for every enable that synthesis gates.
set_dont_use {ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# SETTINGS
set_thread_count 4

# Every register keeps its RTL name and its own flop, holding the RTL value and not its complement, so that
# sign-off's rtl check and the equivalence check can pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# DESIGN
set boxes {}
foreach box $black_boxes { lappend boxes -blackbox $box }
read_rtl -top $level {*}$boxes {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the delay of the tree is left out here.
set_clock_latency 0 [all_clocks]

# High effort builds at medium effort too and keeps the better netlist. At medium effort the address/tag partition
# missed the clock by 36 ps on the stage 1 product.
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$level.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/setup.txt
report_checks -path_delay min -path_count 20 -digits 1 > $out_dir/hold.txt
report_wns -digits 1 > $out_dir/wns.txt
report_tns -digits 1 > $out_dir/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
