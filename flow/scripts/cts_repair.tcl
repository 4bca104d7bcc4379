set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A net is free if no clock gate stands between it and the clock port.
proc net_is_free { net } {
  global net_free
  set name [$net getName]
  if { [info exists net_free($name)] } {
    return $net_free($name)
  }
  set free 1
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set free 0
    } elseif { $input != "NULL" && [$input getNet] != "NULL" } {
      set free [net_is_free [$input getNet]]
    }
  }
  set net_free($name) $free
  return $free
}

# A leaf net clocks flops or clock gates directly.
proc is_leaf_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" } {
      return 1
    }
  }
  return 0
}

# SRAM CLOCKS
# Each SRAM gets a buffer beside its clock pin. A bare wire from a leaf net to the pin, which
# sits at the top of the macro, broke the leaf's slew limit and clocked the SRAM some 150 ps
# late. Hung on the nearest leaf net, the buffer clocked the quadrant's SRAMs 30 to 47 ps after
# the mean of its flops, and one tag SRAM ahead of them all. So the buffer is tried on the
# nearest ungated leaf nets and on the nets that feed their buffers, and kept on the one that
# brings the SRAM closest to the mean arrival of the flops.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set flop_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    lappend flop_arrivals $arrival
  }
}
if { [llength $::sram_clock_pins] > 0 && [llength $flop_arrivals] == 0 } {
  error "no timed register clock pin to balance the SRAMs against"
}
if { [llength $flop_arrivals] > 0 } {
  set target [expr { [tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] }]
  puts "SRAM clock target: mean of [llength $flop_arrivals] register clock pins, [format %.1f $target] ps"
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set net [$output getNet]
  if { [is_leaf_net $net] && [net_is_free $net] } {
    lappend leaf_drivers $inst
  }
}
if { [llength $leaf_drivers] == 0 } {
  error "no ungated leaf buffer in the clock tree"
}

set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set keepout [expr { round(($::env(MACRO_KEEPOUT) + 0.5) * $dbu) }]
set tries_per_kind 4
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set sram [$iterm getInst]
  set box [$sram getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) } {
    set x [expr { [$box xMin] - $keepout - [$sram_buffer_master getWidth] }]
  } else {
    set x [expr { [$box xMax] + $keepout }]
  }
  set y [expr { $pin_y - [$sram_buffer_master getHeight] }]

  # Candidate nets: the nearest leaf nets, and the nets that feed the nearest leaf buffers.
  set ranked {}
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    lappend ranked [list [expr { abs($driver_x - $x) + abs($driver_y - $y) }] $driver]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set leaf_nets {}
  set feed_nets {}
  foreach item $ranked {
    set driver [lindex $item 1]
    set leaf_net [[$driver findITerm Y] getNet]
    set feed_net [[$driver findITerm A] getNet]
    if { [llength $leaf_nets] < $tries_per_kind && [lsearch -exact $leaf_nets $leaf_net] < 0 } {
      lappend leaf_nets $leaf_net
    }
    if { $feed_net != "NULL" && [llength $feed_nets] < $tries_per_kind && [lsearch -exact $feed_nets $feed_net] < 0 } {
      lappend feed_nets $feed_net
    }
    if { [llength $leaf_nets] >= $tries_per_kind && [llength $feed_nets] >= $tries_per_kind } {
      break
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set sram_pin [get_pins -of_objects [get_cells [$sram getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]

  set best ""
  foreach candidate [concat $leaf_nets $feed_nets] {
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [get_property $sram_pin arrival_max_rise]
    [$buffer findITerm A] disconnect
    if { ![string is double -strict $arrival] || abs($arrival) >= 1e6 } {
      continue
    }
    set miss [expr { abs($arrival - $target) }]
    if { $best == "" || $miss < $best_miss } {
      set best $candidate
      set best_miss $miss
      set best_arrival $arrival
    }
  }
  if { $best == "" } {
    error "no candidate clock net times the clock pin of [$sram getName]"
  }
  [$buffer findITerm A] connect $best
  set_dont_touch [get_cells sram_clock_buffer_$index]
  puts "SRAM clock: [$sram getName] from [$best getName], [format %.1f $best_arrival] ps\
    ([format %+.1f [expr { $best_arrival - $target }]] ps from the mean)"
  incr index
}
detailed_placement

# SCAN CHAINS
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_scan_chains $::env(SCAN_CHAINS)

# REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree built
# before timing is repaired, with the SRAMs on the tree.
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform's list bars the HB delay cells with the other weak cells. Hold into the SRAMs
# needs 50 ps on every input, where one delay cell stands for several buffers.
source $::env(HOLD_REPAIR_TCL)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper {*}$::hold_repair_args
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
detailed_placement

source [file join [file dirname [info script]] clock_report.tcl]
write_clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
