proc is_buffer_or_inverter { master } {
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

# An input meets logic where one of its loads is neither a buffer, an inverter, a register nor a
# macro. Inputs that meet registers alone get their first cells from the hold repair, unless the
# level asks for a buffer in front of registers and macros too. The top does, since its reset
# inputs kept a register among their loads after the repair, and four scan inputs run straight
# to the partitions.
proc input_meets_logic { net } {
  set any_load [expr { [info exists ::env(PORT_BUFFER_ANY_LOAD)] && $::env(PORT_BUFFER_ANY_LOAD) }]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || [is_buffer_or_inverter $master] } {
      continue
    }
    if { [$master isBlock] } {
      if { $any_load } {
        return 1
      }
      continue
    }
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if { $any_load || ![get_property $cell is_sequential] } {
      return 1
    }
  }
  return 0
}

# An output needs a buffer where its net holds anything but buffers and inverters, as where the
# last flop of a scan chain drives it together with that flop's functional loads.
proc output_meets_logic { net } {
  foreach iterm [$net getITerms] {
    if { ![is_buffer_or_inverter [[$iterm getInst] getMaster]] } {
      return 1
    }
  }
  return 0
}

# BUFFERS AT THE PINS
# Each buffer is marked dont_touch once it is wired, since the later repairs would otherwise
# resize or remove it.
proc buffer_port { bterm args } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set x [expr { min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double($dbu) }]
  set y [expr { min(max([$pin yCenter], [$core yMin]), [$core yMax]) / double($dbu) }]
  set base [regsub -all {[][]} [$bterm getName] _]
  set buffer [insert_buffer {*}$args -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buf_$base -net_name port_net_$base]
  set_dont_touch $buffer
}

set block [ord::get_db_block]
set inputs 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  if { [input_meets_logic [$bterm getNet]] } {
    buffer_port $bterm -net [[$bterm getNet] getName]
    incr inputs
  }
}

set outputs 0
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  if { [output_meets_logic [$bterm getNet]] } {
    buffer_port $bterm -load_pins $port
    incr outputs
  }
}
puts "Port buffers: $inputs inputs, $outputs outputs"
