# BUS ORDER
# A bus name matches all of its bits.
proc bus_bits { name } {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  if { $bits == {} } {
    error "no port matches $name"
  }
  return [lsort -command compare_bit_index [lsort -unique $bits]]
}

proc compare_bit_index { first second } {
  regexp {\[(\d+)\]$} $first -> first_index
  regexp {\[(\d+)\]$} $second -> second_index
  return [expr { $first_index - $second_index }]
}

# Slices of several buses, one list for each slice. Slice s holds bits s * w to s * w + w - 1
# of every bus in turn, w being the bus's width over the slice count.
proc bus_slices { names count } {
  set slices [lrepeat $count {}]
  foreach name $names {
    set bits [bus_bits $name]
    set width [expr { [llength $bits] / $count }]
    if { $width * $count != [llength $bits] } {
      error "$name has [llength $bits] bits, not a multiple of $count"
    }
    for { set slice 0 } { $slice < $count } { incr slice } {
      set part [lrange $bits [expr { $slice * $width }] [expr { $slice * $width + $width - 1 }]]
      lset slices $slice [concat [lindex $slices $slice] $part]
    }
  }
  return $slices
}

# TRACKS
proc layer_tracks { layer_name } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# PIN SPANS
# Spreads ports evenly over a span of one die edge, in the given order, each on a free
# track of the next layer in turn.
proc place_pin_span { ports edge layers low high } {
  global pin_tracks_used
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set step [expr { ($high - $low) / double($count) }]

  foreach layer $layers {
    set tracks($layer) [lsort -integer [layer_tracks $layer]]
    set pitch [expr { [lindex $tracks($layer) 1] - [lindex $tracks($layer) 0] }]
    set needed [expr { $pitch / double($dbu) }]
    if { $step * [llength $layers] < $needed } {
      error "[llength $ports] pins do not fit $low to $high on $layers"
    }
  }

  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set target [expr { round(($low + ($index + 0.5) * $step) * $dbu) }]
    set best ""
    foreach track $tracks($layer) {
      if { [info exists pin_tracks_used($edge,$layer,$track)] } {
        continue
      }
      if { $best == "" || abs($track - $target) < abs($best - $target) } {
        set best $track
      }
    }
    set pin_tracks_used($edge,$layer,$best) 1
    set position [expr { $best / double($dbu) }]
    set width [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu) }]

    switch $edge {
      west {
        set location [list [expr { [$die xMin] / double($dbu) }] $position]
        set size [list 0.2 $width]
      }
      east {
        set location [list [expr { [$die xMax] / double($dbu) }] $position]
        set size [list 0.2 $width]
      }
      south {
        set location [list $position [expr { [$die yMin] / double($dbu) }]]
        set size [list $width 0.2]
      }
      north {
        set location [list $position [expr { [$die yMax] / double($dbu) }]]
        set size [list $width 0.2]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Every port must have a place, so that a port added to the RTL is not left to chance.
proc check_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend missing [$bterm getName]
    }
  }
  if { $missing != {} } {
    error "[llength $missing] ports have no place: [lrange $missing 0 9]"
  }
}
