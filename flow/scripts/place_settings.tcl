set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLAIN CHANNELS
# Channels under 12 um between macros carry wires. The placer would fill them with logic
# that belongs beside the pins, and routing would then overflow at their mouths, so each
# gets a soft blockage. Global placement keeps out, while repair and legalization may still
# put buffers there.
set widest [expr { round(12.0 * $dbu) }]
set narrowest [expr { round(1.0 * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}

proc channel_is_free { macros x1 y1 x2 y2 } {
  foreach box $macros {
    if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
      return 0
    }
  }
  return 1
}

set channels 0
foreach first $macros {
  foreach second $macros {
    # A channel to the east of the first macro.
    set gap [expr { [$second xMin] - [$first xMax] }]
    set low [expr { max([$first yMin], [$second yMin]) }]
    set high [expr { min([$first yMax], [$second yMax]) }]
    if { $gap >= $narrowest && $gap <= $widest && $high > $low
         && [channel_is_free $macros [$first xMax] $low [$second xMin] $high] } {
      set blockage [odb::dbBlockage_create $block [$first xMax] $low [$second xMin] $high]
      $blockage setSoft
      incr channels
    }
    # A channel to the north of the first macro.
    set gap [expr { [$second yMin] - [$first yMax] }]
    set low [expr { max([$first xMin], [$second xMin]) }]
    set high [expr { min([$first xMax], [$second xMax]) }]
    if { $gap >= $narrowest && $gap <= $widest && $high > $low
         && [channel_is_free $macros $low [$first yMax] $high [$second yMin]] } {
      set blockage [odb::dbBlockage_create $block $low [$first yMax] $high [$second yMin]]
      $blockage setSoft
      incr channels
    }
  }
}
puts "Soft blockages over channels: $channels"

