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
# Each SRAM gets a buffer beside its clock pin, fed from the nearest ungated leaf buffer, so
# that it is clocked one cell after a leaf like the flops behind the clock gates. A bare wire
# from a leaf net to the pin, which sits at the top of the macro, broke the leaf's slew limit
# and clocked the SRAM some 150 ps late.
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

  set best ""
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set_dont_touch [get_cells sram_clock_buffer_$index]
  puts "SRAM clock: [$sram getName] from [$best getName],\
    [format %.1f [expr { double($best_distance) / $dbu }]] um"
  incr index
}
detailed_placement

# REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree built
# before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform's list bars the HB delay cells with the other weak cells. Hold into the SRAMs
# needs 50 ps on every input, where one delay cell stands for several buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
detailed_placement

source [file join [file dirname [info script]] clock_report.tcl]
write_clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
