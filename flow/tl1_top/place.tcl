source $::env(TOP_REPAIR_TCL)
source [file join [file dirname [info script]] .. scripts place_settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout $::env(MACRO_KEEPOUT)
set stack_west [expr { $::env(TOP_QUADRANT_X) - $keepout }]
set stack_east [expr { $::env(TOP_QUADRANT_X) + $::env(QUADRANT_WIDTH) + $keepout }]
set stack_south [expr { [lindex $::env(TOP_QUADRANT_Y) 0] - $keepout }]

# A fence holds the registers that match its pattern and the logic private to them: cells
# whose every load is in the fence, and drivers of output ports or partition pins fed from
# the fence. Logic left outside would be pushed beyond the fence, however short its wires.
# An inverter between a fill register and its quadrant pin, left free, went to the east strip,
# and the repair then buffered the fill word there and back along a channel.
proc fence { name boxes pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
      [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
  }
  set group [odb::dbGroup_create $region $name]

  set members [dict create]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp $pattern [$inst getName]] } {
      dict set members $inst 1
    } elseif { ![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAPCELL|TIE)} [$master getName]] } {
      lappend candidates $inst
    }
  }

  set grown 1
  while { $grown } {
    set grown 0
    set remaining {}
    foreach inst $candidates {
      set private 1
      set inward 0
      set outward 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$iterm isInputSignal] == [$iterm isOutputSignal] } {
          continue
        }
        if { [$iterm isInputSignal] } {
          foreach driver [$net getITerms] {
            if { [$driver isOutputSignal] && [dict exists $members [$driver getInst]] } {
              set inward 1
            }
          }
          continue
        }
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && [$load getInst] != $inst } {
            if { [dict exists $members [$load getInst]] } {
              set outward 1
            } elseif { ![[[$load getInst] getMaster] isBlock] } {
              set private 0
            }
          }
        }
        foreach port [$net getBTerms] {
          if { [$port getIoType] != "OUTPUT" } {
            set private 0
          }
        }
      }
      if { $private && ($outward || $inward) } {
        dict set members $inst 1
        set grown 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }

  dict for {inst flag} $members {
    $group addInst $inst
  }
  puts "Fence $name: [dict size $members] cells"
}

# FILL PORT
# The fill word registers feed the quadrants far to the north, and without a fence the placer
# draws those of quadrants 2 and 3 into the east strip, a long way from their pins. They stand
# in the strip under quadrant 0, beside the fill pins, with the ready and full registers. The
# rest of the sequence is left free, since its drain signal passes from the quadrants to the
# address/tag partition in one cycle.
set core_south [expr { [$core yMin] / double($dbu) }]
set core_west [expr { [$core xMin] / double($dbu) }]
fence fill_port [list [list $stack_west $core_south $stack_east $stack_south]] \
  {^u_fill_port\.(data_q|slot_q|u_data_gate|ready_q|full_q)}

# LINE REQUEST
# The line request register stands under the address/tag column, beside its pins, and in the
# foot of the channel west of quadrant 0.
lassign $::env(TOP_ADDR_TAG_ORIGIN) addr_tag_x addr_tag_y
set addr_tag_east [expr { $addr_tag_x + $::env(ADDR_TAG_WIDTH) + $keepout }]
fence line_request [list \
  [list $core_west $core_south $stack_west [expr { $addr_tag_y - $keepout }]] \
  [list $addr_tag_east [expr { $addr_tag_y - $keepout }] $stack_west $stack_south]] \
  {^u_line_port\.}
