set block [ord::get_db_block]

# Follows a net back through buffers and inverter pairs to the port that drives it. Returns
# the port's name, or the driving cell's master where the trace stops at another cell.
proc clock_gate_source { net } {
  set inverted 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        if { $inverted } {
          return "inverted [$bterm getName]"
        }
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return "no driver"
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if { [string match BUF* $master_name] || [string match HB* $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif { [string match INV* $master_name] || [string match CKINV* $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return $master_name
    }
  }
  return "no net"
}

# CLOCK GATE TEST ENABLES
# Every clock gate opens in shift, so its SE pin must follow scan_en.
set gates 0
set joined 0
set faults {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set source [clock_gate_source [[$inst findITerm SE] getNet]]
  if { $source == "scan_en" } {
    incr joined
  } else {
    lappend faults "[$inst getName] ($source)"
  }
}
puts "Clock gates with SE on scan_en: $joined of $gates"
if { $faults != {} } {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] clock gates have SE off scan_en"
}
