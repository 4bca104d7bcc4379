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

# Flat timing counts the port budgets from the clock arrival at one register of the layout. In
# the wrapper the constraints find one stand-in register for each clock, and each budget given
# from it is moved by the arrival at the layout's register instead: the late one for input maxima
# and output minima, the early one for input minima and output maxima. Delays given from the
# clock edge itself, as the resets' are, stay as they are.
proc shifted_delay { direction arguments } {
  set clock ""
  set side ""
  set reference -1
  set positional {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { $word eq "-clock" } {
      incr index
      set clock [lindex $arguments $index]
      if { [sta::is_object $clock] } {
        set clock [get_name $clock]
      }
    } elseif { $word eq "-reference_pin" } {
      set reference $index
      incr index
    } elseif { $word in {-max -min} } {
      set side $word
    } elseif { ![string match -* $word] || [string is double -strict $word] } {
      lappend positional $index
    }
  }
  if { [llength $positional] != 2 } {
    error "cannot read the delay of: set_${direction}_delay $arguments"
  }
  if { $reference < 0 } {
    return $arguments
  }
  set port [get_full_name [lindex [lindex $arguments [lindex $positional 1]] 0]]
  if { ![info exists ::reference_early($clock)] } {
    error "flat timing gives no reference register of clock '$clock' for $port"
  }
  if { $side eq "" } {
    error "a budget without -max or -min cannot be moved by the reference arrival: $port"
  }
  set value_index [lindex $positional 0]
  set value [lindex $arguments $value_index]
  if { $direction eq "input" } {
    set value [expr { $value + ($side eq "-max" ? $::reference_late($clock) : $::reference_early($clock)) }]
  } else {
    set value [expr { $value - ($side eq "-max" ? $::reference_early($clock) : $::reference_late($clock)) }]
  }
  set arguments [lreplace $arguments $value_index $value_index $value]
  incr ::shifted($clock)
  return [lreplace $arguments $reference [expr { $reference + 1 }]]
}

if { [catch {
  set corner [setting MODEL_CORNER]
  set out [setting MODEL_OUT]
  set flat_ports [must_exist [setting MODEL_FLAT_PORTS]]
  set model_cell [setting MODEL_CELL]
  file mkdir [file dirname $out]
  file delete -force $out.ports.tsv

  # REFERENCE ARRIVALS
  set file [open $flat_ports]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  if { [lindex $lines 0] ne "view\tfunc\t$corner" || [lindex $lines end] ne "end" } {
    error "$flat_ports is not a finished functional session at $corner"
  }
  foreach line $lines {
    set fields [split $line "\t"]
    if { [lindex $fields 0] eq "reference" } {
      lassign $fields - clock pin early late
      set ::reference_early($clock) $early
      set ::reference_late($clock) $late
      puts "reference of $clock: $pin, early $early ps, late $late ps"
    }
  }

  # DESIGN
  # The kit's buffers drive the inputs as the constraints say.
  foreach lib [setting MODEL_KIT_LIBS] {
    read_liberty [must_exist $lib]
  }
  read_liberty [must_exist [setting MODEL_LIB]]
  read_verilog [must_exist [setting MODEL_WRAPPER]]
  link_design [setting MODEL_TOP]
  if { [llength [get_cells -quiet -filter "ref_name == $model_cell" *]] != 1 } {
    error "the wrapper holds no single instance of $model_cell"
  }

  # CONSTRAINTS
  # The top's own functional constraints. The fill word's multicycle names registers inside the
  # model and matches nothing here.
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay { args } {
    sdc_set_input_delay {*}[shifted_delay input $args]
  }
  proc set_output_delay { args } {
    sdc_set_output_delay {*}[shifted_delay output $args]
  }
  set ::clock_tree_built 1
  read_sdc [must_exist [setting MODEL_SDC]]
  rename set_input_delay {}
  rename set_output_delay {}
  rename sdc_set_input_delay set_input_delay
  rename sdc_set_output_delay set_output_delay
  foreach clock [array names ::reference_early] {
    if { ![info exists ::shifted($clock)] } {
      error "no budget of the constraints counts from a register of $clock"
    }
    puts "budgets moved by the reference arrival of $clock: $::shifted($clock)"
  }

  # The stand-in registers load the clock ports, so they are taken out once the budgets are set.
  foreach cell [get_cells -quiet u_reference_*] {
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
    delete_instance $cell
  }
  if { [llength [get_cells -quiet u_reference_*]] } {
    error "the stand-in registers could not be taken out"
  }

  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The model's delay arcs carry the derate already, so the constraints' derate is taken off them.
  set lib_cells [get_lib_cells -quiet */$model_cell]
  if { [llength $lib_cells] != 1 } {
    error "no single library cell $model_cell"
  }
  set_timing_derate -early -cell_delay 1.0 $lib_cells
  set_timing_derate -late -cell_delay 1.0 $lib_cells

  # PORTS
  set tsv [open $out.ports.tsv w]
  puts $tsv "view\tfunc\t$corner"
  foreach direction {in out} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $ports {
      puts $tsv "port\t[get_full_name $port]\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]"
    }
  }
  puts $tsv "end"
  close $tsv

  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $out.rpt
} message] } {
  puts "TIMING MODELS ERROR: $message"
  exit 1
}
