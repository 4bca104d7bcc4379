# Chains are stitched by place before the tree exists, so they pass between clock leaves whose
# arrivals differ by up to 50 ps, and each such step needs hold buffers. Once the tree is built,
# each chain is put in order again with the registers of one leaf net together, leaves in the
# order that their registers had, and its first and last register in place.

proc is_buffer_cell { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_repair_buffer { inst } {
  return [expr { [is_buffer_cell $inst] && [regexp {^(rebuffer|load_slew|max_length|wire|split)} [$inst getName]] }]
}

# The next register of a chain, through buffers.
proc chain_successor { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        return $inst
      }
      if { [is_buffer_cell $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Takes out repair buffers left without a load.
proc remove_unloaded { net } {
  set block [ord::get_db_block]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads > 0 || $driver == "" || ![is_repair_buffer $driver] } {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Chains are given as index:clock, as SCAN_CHAINS lists them.
proc reorder_scan_chains { chains } {
  set block [ord::get_db_block]
  foreach chain $chains {
    set index [lindex [split $chain :] 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
      error "chain $index has no connected scan_in port"
    }
    set members {}
    set next [chain_successor [$scan_in getNet]]
    while { $next != "" } {
      lappend members $next
      set next [chain_successor [[$next findITerm QN] getNet]]
    }

    set count [llength $members]
    if { $count < 3 } {
      error "chain $index holds $count registers"
    }
    set leaves [dict create]
    for { set position 1 } { $position < $count - 1 } { incr position } {
      set inst [lindex $members $position]
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $position
    }
    set keyed {}
    dict for {leaf positions} $leaves {
      set rank [lindex $positions [expr { [llength $positions] / 2 }]]
      foreach position $positions {
        lappend keyed [list $rank $position]
      }
    }
    set order [list 0]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 1]
    }
    lappend order [expr { $count - 1 }]

    set old_nets {}
    for { set position 1 } { $position < $count } { incr position } {
      set si [[lindex $members $position] findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    for { set position 1 } { $position < $count } { incr position } {
      set previous [lindex $members [lindex $order [expr { $position - 1 }]]]
      set inst [lindex $members [lindex $order $position]]
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    foreach net [lsort -unique $old_nets] {
      remove_unloaded $net
    }
    puts "Scan chain $index: $count registers on [dict size $leaves] clock leaves"
  }
}
