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

# First number after a label in a report, such as the slack of report_worst_slack.
proc figure_of { label script } {
  with_output_to_variable text { uplevel 1 $script }
  if { ![regexp "$label\\s+(\\S+)" $text -> value] || ![string is double -strict $value] } {
    error "no $label in: [string trim $text]"
  }
  return $value
}

proc read_parasitics { top_spef block_spefs } {
  read_spef $top_spef
  foreach {instance spef} $block_spefs {
    read_spef -path $instance $spef
  }
}

proc level_of { name blocks } {
  foreach block $blocks {
    if { [string first "$block/" $name] == 0 } {
      return $block
    }
  }
  return top
}

if { [catch {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set top [setting FLAT_TOP]
  set out [setting FLAT_OUT]
  set sdc [must_exist [setting FLAT_SDC]]
  set top_spef [must_exist [setting FLAT_SPEF]]
  set paths [setting FLAT_PATHS]
  file mkdir [file dirname $out]
  file delete -force $out.tsv $out.ports.tsv

  # DESIGN
  foreach lib [setting FLAT_LIBS] {
    read_liberty [must_exist $lib]
  }
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog [must_exist $netlist]
  }
  link_design $top

  # A cell that no library holds links as an empty box, and its paths would go untimed.
  set unlinked {}
  foreach cell [get_cells -hierarchical *] {
    if { ![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq "" } {
      lappend unlinked [get_property $cell ref_name]
    }
  }
  if { [llength $unlinked] } {
    error "[llength $unlinked] cells link to no library, such as [lrange [lsort -unique $unlinked] 0 4]"
  }

  # A block whose netlist is missing would link as an empty box and pass untimed, so each
  # must hold cells.
  set blocks {}
  set block_spefs {}
  foreach pair [setting FLAT_BLOCK_SPEFS 1] {
    if { ![regexp {^([^=]+)=(.+)$} $pair -> instance spef] } {
      error "FLAT_BLOCK_SPEFS entry $pair is not INSTANCE=FILE"
    }
    if { [llength [get_cells -quiet $instance]] != 1 } {
      error "$top has no instance $instance"
    }
    if { [llength [get_cells -quiet $instance/*]] == 0 } {
      error "$instance links to no netlist"
    }
    lappend blocks $instance
    lappend block_spefs $instance [must_exist $spef]
  }

  read_parasitics $top_spef $block_spefs

  # CONSTRAINTS
  # The SDC takes its port budgets from the mean arrival of the built tree.
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The partitions derate their SRAMs, which have a typical view only, by 10% each way in their
  # own constraints. The top's constraints hold no SRAM, so the derate is set again here.
  foreach cell [split [setting FLAT_TYPICAL_ONLY]] {
    set lib_cells [get_lib_cells -quiet */$cell]
    if { [llength $lib_cells] == 0 } {
      error "no library cell $cell"
    }
    set_timing_derate -early -cell_delay 0.90 $lib_cells
    set_timing_derate -late -cell_delay 1.10 $lib_cells
  }

  # Port loads set by the SDC reach the timer only when the parasitics are read again.
  read_parasitics $top_spef $block_spefs

  set tsv [open $out.tsv w]
  puts $tsv "view\t$mode\t$corner"
  puts $tsv "clocks\t[lsort [lmap clock [all_clocks] { get_name $clock }]]"

  # PARASITICS
  # Drivers without parasitics are allowed only where nothing loads them, or where a tie cell
  # holds the net constant.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded 0
  foreach line [split $text "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } {
      continue
    }
    if { [string first / $name] < 0 } {
      set object [get_ports -quiet $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if { [llength $object] != 1 } {
      error "unannotated driver $name cannot be found"
    }
    if { [string first / $name] >= 0
         && [llength [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "direction == input"]] == 0 } {
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] > 0 } {
      incr loaded
      puts $tsv "unannotated\t$name\t[llength $loads]"
    }
  }
  puts $tsv "figure\tunannotated_loaded\t$loaded"

  # SLACK
  puts $tsv "figure\tsetup_wns_ps\t[figure_of {worst slack max} { report_worst_slack -max -digits 2 }]"
  puts $tsv "figure\tsetup_tns_ps\t[figure_of {tns max} { report_tns -max -digits 2 }]"
  puts $tsv "figure\thold_wns_ps\t[figure_of {worst slack min} { report_worst_slack -min -digits 2 }]"
  puts $tsv "figure\thold_tns_ps\t[figure_of {tns min} { report_tns -min -digits 2 }]"

  report_checks -path_delay max -group_path_count $paths -format json > $out.setup.json
  report_checks -path_delay min -group_path_count $paths -format json > $out.hold.json
  report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out.rpt
  report_checks -path_delay min -group_path_count $paths -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $out.rpt
  check_setup -verbose >> $out.rpt

  # PORTS
  # The worst setup and hold slack of each port, and the register that the port budgets count
  # from, to compare with the top's timing models.
  set ports_tsv [open $out.ports.tsv w]
  puts $ports_tsv "view\t$mode\t$corner"
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set reference [at_mean_arrival $clock]
    set index [lsearch -exact $reference -reference_pin]
    if { $index < 0 } {
      error "the port budgets of $clock count from no register"
    }
    set pin [lindex $reference [expr { $index + 1 }]]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
         || ![string is double -strict $early] || ![string is double -strict $late] } {
      error "no arrival of $clock at [get_full_name $pin]: [string trim $text]"
    }
    puts $ports_tsv "reference\t$clock\t[get_full_name $pin]\t$early\t$late"
  }
  foreach direction {in out} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $ports {
      puts $ports_tsv "port\t[get_full_name $port]\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
    }
  }
  puts $ports_tsv "end"
  close $ports_tsv

  # CLOCK ARRIVAL
  # The latency of the rising source edge at each register and SRAM clock pin of clk, early and
  # late. An inverted leaf sees that edge as a fall.
  set sinks 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if { ![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late] } {
      error "no arrival of clk at $name: [string trim $text]"
    }
    if { [string is double -strict $rise_late] } {
      set early $rise_early
      set late $rise_late
    } elseif { [string is double -strict $fall_late] } {
      set early $fall_early
      set late $fall_late
    } else {
      error "clk does not reach $name"
    }
    set cell [get_cells -of_objects $pin]
    set kind [expr { [string match fakeram* [get_property $cell ref_name]] ? "sram" : "register" }]
    puts $tsv "sink\t[level_of $name $blocks]\t$kind\t$name\t$late\t$early"
    incr sinks
  }
  puts $tsv "figure\tsinks\t$sinks"
  puts $tsv "end"
  close $tsv
} message] } {
  puts "FLAT TIMING ERROR: $message"
  exit 1
}
