set level_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_REPAIR_TCL)
source [file join $level_dir .. scripts scan_reorder.tcl]

if { [llength $::sram_clock_pins] > 0 } {
  error "the top holds no SRAM, but [llength $::sram_clock_pins] SRAM clock pins came off the tree"
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc arrival_of { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) >= 1e6 } {
    return ""
  }
  return $arrival
}

# The clock gate that drives a register's clock, through the tree's buffers, or "" on the
# ungated tree.
proc clock_gate_of { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return $driver
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A net of the ungated tree: driven by a tree buffer with no clock gate between it and the port.
proc is_free_tree_net { net } {
  set name [$net getName]
  if { [info exists ::free_tree_net($name)] } {
    return $::free_tree_net($name)
  }
  set free 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [string match clkbuf* [$inst getName]] } {
        set input [$inst findITerm A]
        set upstream [$input getNet]
        if { [llength [$upstream getBTerms]] > 0 } {
          set free 1
        } else {
          set free [is_free_tree_net $upstream]
        }
      }
    }
  }
  set ::free_tree_net($name) $free
  return $free
}

# CLOCK MEAN
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [arrival_of $pin]
  if { $arrival != "" } {
    lappend arrivals $arrival
  }
}
set clock_mean [mean_of $arrivals]
puts "Register clock mean: [format %.1f $clock_mean] ps over [llength $arrivals] pins"

# INPUT REGISTERS
# Inputs have no hold time outside, and the timer's derates on the whole latency of the port's
# reference pin get no credit for the tree that it shares with the register. The quad-in and
# fill registers behind their own clock gates therefore needed three to five hold buffers a
# bit. Their gates are hung on the ungated tree net that clocks these registers closest to
# PORT_CLOCK_LEAD ahead of the mean. Sign-off holds port registers within 50 ps of the mean,
# and the setup paths from these inputs have over 400 ps to spare.
set lead $::env(PORT_CLOCK_LEAD)
set target [expr { $clock_mean - $lead }]
set input_ports {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if { [regexp {^(quad_in_|fill_|texel_out_ready|line_req_ready)} $name] } {
    lappend input_ports [$block findBTerm $name]
  }
}

set registers_of_gate [dict create]
foreach bterm $input_ports {
  set nets [list [$bterm getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer_cell $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "D" } {
        set gate [clock_gate_of [$inst findITerm CLK]]
        if { $gate != "" } {
          dict lappend registers_of_gate [$gate getName] [$inst findITerm CLK]
        }
      }
    }
  }
}

proc mean_arrival_of { clock_iterms } {
  set values {}
  foreach iterm $clock_iterms {
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    set arrival [arrival_of $pin]
    if { $arrival != "" } {
      lappend values $arrival
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  return [mean_of $values]
}

set tree_nets {}
foreach inst [$block getInsts] {
  if { [string match clkbuf* [$inst getName]] } {
    set net [[$inst findITerm Y] getNet]
    if { $net != "NULL" && [is_free_tree_net $net] } {
      lappend tree_nets $net
    }
  }
}

# The nets upstream of a tree net, up to the clock port.
proc tree_ancestors { net } {
  set found {}
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match clkbuf* [$driver getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend found $net
  }
  return $found
}

# Candidates are the tree nets whose driver stands within reach of the gate, and the nets
# upstream of its own. A candidate must keep the slew at the gate's clock pin under 60 ps at the
# slow corner. The fill gate's parent net, 130 um away, clocked its registers 23 ps earlier with
# 78 ps of slew at the gate, and the routed repair then put 760 more hold buffers on the fill
# inputs than with the gate left where the tree put it. A candidate must also keep the registers
# within 40 ps of the mean, since sign-off holds port registers to 50 ps: a quad-in entry's gate
# hung 43.4 ps ahead here was 51.7 ps ahead at sign-off, after routing.
set reach [expr { round(60.0 * $dbu) }]
set slew_limit 60.0
set spread_limit 40.0
dict for {gate_name clock_iterms} $registers_of_gate {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set gate_clock [get_pins $gate_name/CLK]
  set current [$clock_pin getNet]
  set before [mean_arrival_of [lsort -unique $clock_iterms]]
  lassign [$gate getLocation] gate_x gate_y
  set ancestors [tree_ancestors $current]

  set best $current
  set best_mean $before
  set best_miss [expr { abs($before - $target) }]
  foreach net $tree_nets {
    if { $net == $current } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    if { abs($x - $gate_x) + abs($y - $gate_y) > $reach && [lsearch -exact $ancestors $net] < 0 } {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set mean [mean_arrival_of $clock_iterms]
    set slew [get_property $gate_clock slew_max]
    if { $mean != "" && $slew <= $slew_limit && abs($mean - $clock_mean) <= $spread_limit
         && abs($mean - $target) < $best_miss } {
      set best $net
      set best_mean $mean
      set best_miss [expr { abs($mean - $target) }]
    }
    $clock_pin disconnect
    $clock_pin connect $current
  }
  if { $best != $current } {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  estimate_parasitics -placement
  puts "Input registers of $gate_name: [llength [lsort -unique $clock_iterms]] on [$best getName],\
    [format %+.1f [expr { $before - $clock_mean }]] ps from the mean before,\
    [format %+.1f [expr { $best_mean - $clock_mean }]] ps now"
}

# SCAN CHAINS
reorder_scan_chains $::env(SCAN_CHAINS)
estimate_parasitics -placement

# CLOCK GATES
# Every clock gate stays in LVT and keeps its size from here on. At SS the gating check of an LVT
# gate asks about 30 ps less setup than an RVT one. The ECO revision takes 100 ps more of
# texel_out_ready, whose paths end at the enables of the output slots' gates, and a slot gate
# that the repair had turned to RVT missed there by 15 ps.
set lvt_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match ICG* $master] } {
    continue
  }
  if { [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} lvt_name] } {
    $inst swapMaster [[ord::get_db] findMaster $lvt_name]
    incr lvt_gates
  }
  set_dont_touch [get_cells [$inst getName]]
}
puts "Clock gates moved to LVT: $lvt_gates"

# REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree built.
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform's list bars the HB delay cells with the other weak cells. One delay cell stands
# for several buffers on a hold path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper {*}$::hold_repair_args
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
detailed_placement

source [file join $level_dir .. scripts clock_report.tcl]
write_clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
