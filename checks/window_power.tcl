proc setting { name { empty 0 } } {
  if { ![info exists ::env($name)] || ([string trim $::env($name)] eq "" && !$empty) } {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc must_exist { path } {
  if { ![file isfile $path] } {
    error "missing $path"
  }
  return $path
}

if { [catch {
  set out [setting POWER_OUT]
  set top [setting POWER_TOP]
  file mkdir [file dirname $out]
  file delete -force $out.tsv

  # DESIGN
  foreach lib [setting POWER_LIBS] {
    read_liberty [must_exist $lib]
  }
  foreach netlist [setting POWER_NETLISTS] {
    read_verilog [must_exist $netlist]
  }
  link_design $top

  # A cell that no library holds links as an empty box and would draw no power.
  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if { ![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq "" } {
      lappend unlinked [get_property $cell ref_name]
    }
  }
  if { [llength $unlinked] } {
    error "[llength $unlinked] cells link to no library, such as [lrange [lsort -unique $unlinked] 0 4]"
  }
  set block_spefs {}
  foreach pair [setting POWER_BLOCK_SPEFS 1] {
    if { ![regexp {^([^=]+)=(.+)$} $pair -> instance spef] } {
      error "POWER_BLOCK_SPEFS entry $pair is not INSTANCE=FILE"
    }
    if { [llength [get_cells -quiet $instance/*]] == 0 } {
      error "$instance links to no netlist"
    }
    lappend block_spefs $instance [must_exist $spef]
  }

  # CONSTRAINTS AND PARASITICS
  # Loads and drivers come from the functional constraints. The parasitics are read after them,
  # since a port load set later would not reach the timer.
  set ::clock_tree_built 1
  read_sdc [must_exist [setting POWER_SDC]]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  read_spef [must_exist [setting POWER_SPEF]]
  foreach {instance spef} $block_spefs {
    read_spef -path $instance $spef
  }

  # ACTIVITY
  read_saif -scope [setting POWER_SCOPE] [must_exist [setting POWER_SAIF]]
  with_output_to_variable annotation { report_activity_annotation }

  set tsv [open $out.tsv w]
  puts $tsv "window\t[file tail $out]"
  foreach line [split $annotation "\n"] {
    if { [regexp {^\s*(\S.*\S)\s+(\d+)\s*$} $line -> source count] } {
      puts $tsv "activity\t$source\t$count"
    }
  }

  # POWER
  # Each row holds internal, switching, leakage and total power in watts.
  with_output_to_variable text { report_power -digits 6 }
  foreach line [split $text "\n"] {
    if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total] } {
      puts $tsv "power\t$group\t$internal\t$switching\t$leakage\t$total"
    }
  }
  report_power -digits 6 > $out.rpt
  report_power -instances [get_cells *] -highest_power_instances 20 -digits 6 >> $out.rpt
  puts $tsv "end"
  close $tsv
} message] } {
  puts "WINDOW POWER ERROR: $message"
  exit 1
}
