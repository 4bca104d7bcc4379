set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ROOTS
# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc scan_clock_root { iterm } {
  global scan_root_of_net
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  if { [info exists scan_root_of_net([$net getName])] } {
    return $scan_root_of_net([$net getName])
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set root [$bterm getName]
    }
  }
  if { $root == "" } {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if { $input != "NULL" } {
          set root [scan_clock_root $input]
          break
        }
      }
    }
  }
  set scan_root_of_net([$net getName]) $root
  return $root
}

# SCAN FLOPS BY CLOCK
set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if { $root == "" } {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend flops_of_clock $root $inst
}

# CHAINS
# SCAN_CHAINS lists index:clock for each chain that this level stitches. A clock's flops are
# cut across the core's short side into one strip for each chain. Each chain runs out along
# one half of its strip and back along the other, sweeping in 5.4 um bands, so that it
# starts and ends at the edge where the scan ports are.
set core [$block getCoreArea]
set long_x [expr { [$core dx] >= [$core dy] }]
set band [expr { round(5.4 * $dbu) }]
set chains_of_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_of_clock $clock $index
}

# Long and short coordinates of a flop, the long one counted from the ports' end.
proc scan_axes { inst long_x from_far } {
  lassign [$inst getLocation] x y
  if { $long_x } {
    set long $x
    set short $y
  } else {
    set long $y
    set short $x
  }
  if { $from_far } {
    set long [expr { -$long }]
  }
  return [list $long $short]
}

# Orders flops in bands along the long axis, alternating along the short one.
proc scan_sweep { keyed band reverse } {
  set banded {}
  foreach item $keyed {
    lassign $item long short inst
    set slot [expr { int(floor(double($long) / $band)) }]
    if { $reverse } {
      set slot [expr { -$slot }]
    }
    if { $slot % 2 != 0 } {
      set short [expr { -$short }]
    }
    lappend banded [list $slot $short $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

dict for {clock indices} $chains_of_clock {
  if { ![dict exists $flops_of_clock $clock] } {
    error "no scan flop is clocked from $clock"
  }
  set first_port [$block findBTerm "scan_in\[[lindex $indices 0]\]"]
  if { $first_port == "NULL" } {
    error "chain [lindex $indices 0] has no scan_in port"
  }
  set port_box [$first_port getBBox]
  if { $long_x } {
    set from_far [expr { [$port_box xMin] > [$core xCenter] }]
  } else {
    set from_far [expr { [$port_box yMin] > [$core yCenter] }]
  }

  set keyed {}
  foreach inst [dict get $flops_of_clock $clock] {
    lappend keyed [concat [scan_axes $inst $long_x $from_far] [list $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  dict unset flops_of_clock $clock

  set count [llength $indices]
  set total [llength $keyed]
  set position 0
  foreach index $indices {
    set length [expr { ($total - $position) / $count }]
    incr count -1
    set strip [lrange $keyed $position [expr { $position + $length - 1 }]]
    incr position $length
    set half [expr { $length / 2 }]
    set members [concat \
      [scan_sweep [lrange $strip 0 [expr { $half - 1 }]] $band 0] \
      [scan_sweep [lrange $strip $half end] $band 1]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      error "chain $index has no scan_in or scan_out port"
    }

    # Chain input
    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Chain output, where the tie that held the port low goes once it drives nothing
    set tie_net [$scan_out getNet]
    if { $tie_net != "NULL" } {
      $scan_out disconnect
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 && [llength [$tie_net getBTerms]] == 0 } {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      } elseif { [$tie_net getName] == [$scan_out getName] } {
        # Synthesis may hang other constant loads on the port's tie net, which keeps the port's
        # name. Renamed, the netlist no longer drives the port from both the tie and the chain.
        $tie_net rename "scan_out_tie_$index"
      }
    }
    $scan_out connect $previous
    puts "Scan chain $index on $clock: [llength $members] flops"
  }
}

dict for {clock flops} $flops_of_clock {
  error "[llength $flops] scan flops on $clock belong to no chain"
}
