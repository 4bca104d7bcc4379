source /opt/signoff/sdc.tcl

proc slack_line { label side } {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  return "$label WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
}

proc write_clock_report { report_file } {
  set report [open $report_file w]

  # SLACK
  puts $report [slack_line setup max]
  puts $report [slack_line hold min]
  set_case_analysis 0 [get_ports scan_en]
  puts $report [slack_line "functional setup" max]
  unset_case_analysis [get_ports scan_en]
  puts $report "hold buffers [llength [get_cells -quiet hold*]]"
  puts $report "clock buffers [llength [get_cells -quiet clkbuf*]]"

  # CLOCK ARRIVAL
  # The mean is sign-off's, which counts the SRAMs among the registers. The spread is that of
  # the flops, and the SRAMs follow on their own. Port registers are those with a path from an
  # input other than the clock and the scan enable, or to an output.
  set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
  set port_cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    lappend port_cells [get_full_name $cell]
  }
  set port_cells [lsort -unique $port_cells]
  set means {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    dict set means $corner $mean
    set times {}
    set port_offset 0
    set port_pin ""
    dict for {pin time} $pins {
      set cell [get_cells -of_objects $pin]
      if { ![string match fakeram* [get_property $cell ref_name]] } {
        lappend times $time
      }
      set inst [get_full_name $cell]
      if { abs($time - $mean) > $port_offset && [lsearch -exact -sorted $port_cells $inst] >= 0 } {
        set port_offset [expr { abs($time - $mean) }]
        set port_pin [get_full_name $pin]
      }
    }
    set low [format %.1f [tcl::mathfunc::min {*}$times]]
    set high [format %.1f [tcl::mathfunc::max {*}$times]]
    puts $report "$corner: mean [format %.1f $mean] ps, flops $low to $high ps,\
      port registers within [format %.1f $port_offset] ps ($port_pin)"
  }

  # SRAM CLOCKS
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  foreach pin [get_pins -quiet -of_objects $srams -filter "lib_pin_name == clk"] {
    set line [get_full_name $pin]
    dict for {corner mean} $means {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first "(clk ^) r " $text]
      if { $at >= 0 && [scan [string range $text [expr { $at + 10 }] end] %f:%f early late] == 2 } {
        append line " $corner [format %+.1f [expr { ($early + $late) / 2 - $mean }]]"
      }
    }
    puts $report $line
  }

  # CLOCK SLEW
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report "largest clock pin slew [format %.1f $worst] ps, any corner ($worst_pin)"
  close $report
}
