source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc

# The model is timed on the parasitics that sign-off extracted for this corner, as sign-off and
# flat timing are. On the flow's own extraction the port checks read up to 19 ps kinder in hold.
read_spef $::env(VIEWS_SPEF)

# The model carries the clock tree's latency from the clock port, not the source latency.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model.nominal

# DERATE THE DELAY ARCS
# The model writer derates the port checks, but writes the clock tree and clock-to-output arcs
# at nominal delay, which reads 5% kinder than the layout's own timing. Those tables are scaled
# here by the constraints' derate: late in the plain groups, early in the groups with an
# sdf_cond, where the writer keeps the early times, and in min_clock_tree_path. The constraints
# derate cells and wires alike, so one factor for the whole arc is exact.
proc sdc_derate { sdc side } {
  set file [open $sdc]
  set lines [lsearch -all -inline [split [read $file] "\n"] "set_timing_derate*-$side*"]
  close $file
  if { [llength $lines] != 1
       || ![regexp "^set_timing_derate -$side (\[0-9.\]+)\\s*\$" [lindex $lines 0] -> factor] } {
    error "cannot fold the $side derate of $sdc into the model: $lines"
  }
  return $factor
}

set late [sdc_derate $::env(RESULTS_DIR)/6_final_views.sdc late]
set early [sdc_derate $::env(RESULTS_DIR)/6_final_views.sdc early]
set delay_types {rising_edge falling_edge combinational max_clock_tree_path min_clock_tree_path}

set in [open $model.nominal]
set out [open $model.new w]
set group {}
set scaled 0
while { [gets $in line] >= 0 } {
  if { ![llength $group] && [regexp {^\s*timing\(\)\s*\{} $line] } {
    set group [list $line]
    set depth 1
    continue
  }
  if { ![llength $group] } {
    puts $out $line
    continue
  }
  lappend group $line
  incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
  if { $depth > 0 } {
    continue
  }

  set text [join $group "\n"]
  set factor 1
  if { [regexp {timing_type : (\w+)} $text -> type] && $type in $delay_types } {
    set is_early [expr { [string match "*sdf_cond*" $text] || $type eq "min_clock_tree_path" }]
    set factor [expr { $is_early ? $early : $late }]
  }
  set table ""
  foreach member $group {
    if { [regexp {^\s*(\w+)\(\S*\)\s*\{} $member -> table] } {
      puts $out $member
      continue
    }
    if { $factor != 1 && $table in {cell_rise cell_fall}
         && [regexp {"([^"]*)"} $member -> numbers] } {
      set values [lmap value [split $numbers ,] { format %.2f [expr { $value * $factor }] }]
      regsub {"[^"]*"} $member "\"[join $values ,]\"" member
      incr scaled
    }
    puts $out $member
  }
  set group {}
}
close $in
close $out
if { $scaled == 0 } {
  error "no delay table of $model was derated"
}
puts "derated $scaled table rows of $model by $early early and $late late"
file rename -force $model.new $model
file delete $model.nominal

if { [env_var_exists_and_non_empty VIEWS_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
