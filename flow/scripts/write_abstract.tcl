source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_abstract.sdc
estimate_parasitics -placement

# The model carries the clock tree's latency from the clock port, not the source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
