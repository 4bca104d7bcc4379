source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
source [file join $::env(ECO_FLOW_SCRIPTS) pin_util.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FROZEN CLOCK TREE
# Every buffer, inverter and clock gate from the clock ports down to the registers is kept as
# it is, with its nets, so that no repair below can resize, move or rebuffer the tree.
proc clock_tree_cells { } {
  set cells {}
  set nets {}
  set queue {}
  foreach name {clk pclk} {
    lappend queue [[$::block findBTerm $name] getNet]
  }
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [lsearch -exact $nets $net] >= 0 } {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isClocked] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master] } {
        continue
      }
      # A clock gate passes the clock from CLK only, not from its enables.
      if { [string match ICG* $master] && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK] } {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}
lassign [clock_tree_cells] tree_cells tree_nets
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "ECO: clock tree frozen, [llength $tree_cells] cells on [llength $tree_nets] nets"

# EVERY START CELL STAYS
# Cells of the base layout are locked, so that detailed placement moves only the port buffers
# that follow their pins and the cells that the repairs add or resize.
remove_fillers
set start_names [dict create]
set locked_here [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] [$inst getLocation]
  if { [$inst getPlacementStatus] == "PLACED" } {
    dict set locked_here [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# QUAD IN TO THE NORTH EDGE
# The ports keep their order and their spacing of the base revision, at the west end of the
# north edge, above the quad-in queue in the north-west corner.
set quad_in [concat [bus_bits quad_in_valid] [bus_bits quad_in_ready] [bus_bits quad_in_format] \
  [bus_bits quad_in_tag] [bus_bits quad_in_u] [bus_bits quad_in_v] [bus_bits quad_in_base] \
  [bus_bits quad_in_pitch]]
lassign $::env(ECO_QUAD_IN_SPAN) span_west span_east
place_pin_span $quad_in north {M5 M7} $span_west $span_east

# PORT BUFFERS FOLLOW THEIR PINS
set core [$block getCoreArea]
set moved_nets {}
foreach name $quad_in {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match port_buf_* [$inst getName]] } {
      continue
    }
    set x [expr { min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
    set y [expr { [$core yMax] - [[$inst getMaster] getHeight] }]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    foreach buffer_pin [$inst getITerms] {
      if { [$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] == "SIGNAL" } {
        lappend moved_nets [$buffer_pin getNet]
      }
    }
  }
  lappend moved_nets $net
}
# HOLD DELAY ON QUAD IN
# The base layout pads the quad-in inputs with up to six hold buffers a bit, before and after the
# port buffer, which the tightened budget can't carry. They are taken out here, and the hold
# repair below puts back only what the fast corner needs.
proc hold_chain { net } {
  set chain {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match HB* $master] } {
      lappend chain [$inst getName]
    }
    if { [string match HB* $master] || [string match port_buf_* [$inst getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set chain [concat $chain [hold_chain [$output getNet]]]
        }
      }
    }
  }
  return $chain
}
set hold_buffers {}
foreach name $quad_in {
  set bterm [$block findBTerm $name]
  if { [$bterm getIoType] == "INPUT" } {
    set hold_buffers [concat $hold_buffers [hold_chain [$bterm getNet]]]
  }
}
if { $hold_buffers != {} } {
  remove_buffers {*}$hold_buffers
}
puts "ECO: [llength $hold_buffers] hold buffers taken off the quad-in inputs"
set moved_nets {}
foreach name $quad_in {
  set net [[$block findBTerm $name] getNet]
  lappend moved_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        lappend moved_nets [$pin getNet]
      }
    }
  }
}

detailed_placement
check_placement -verbose

# PATHS THAT THE REVISION TIGHTENS
# The logic between the two tightened handshake inputs and their first registers and clock gates
# is free to be resized, rebuffered and moved: quad_in_valid selects the quad-in head register,
# and texel_out_ready enables the return stage and the collector. Everything else stays locked.
proc input_cone { port } {
  set cells {}
  set seen [dict create]
  set queue [list [[$::block findBTerm $port] getNet]]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [dict exists $seen [$inst getName]] || [$master isBlock] } {
        continue
      }
      dict set seen [$inst getName] 1
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if { $cell eq "" || [get_property $cell is_sequential] || [string match ICG* [$master getName]] } {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cells
}
# The SLVT cells join the libraries that the repair may use, and the two handshake inputs get
# stronger port buffers. Their first gates load them with six nets spread along the east strip.
set tech_lef_dir [file join $::env(PLATFORM_DIR) lef]
if { [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] == "NULL" } {
  read_lef -library [file join $tech_lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]
}
foreach port {quad_in_valid texel_out_ready} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match port_buf_* [$inst getName]] } {
      unset_dont_touch [$inst getName]
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
      $inst setPlacementStatus PLACED
      set_dont_touch [$inst getName]
    }
  }
}

set free_cells {}
foreach port {quad_in_valid texel_out_ready} {
  set cone [input_cone $port]
  puts "ECO: [llength $cone] cells behind $port are freed"
  set free_cells [concat $free_cells $cone]
}
# The freed logic also moves to SLVT, on the same footprint, since the texel_out_ready gates are
# already at the sizes that their loads want.
set slvt_cells 0
foreach inst [lsort -unique $free_cells] {
  if { [string match port_buf_* [$inst getName]] || [$inst isDoNotTouch] } {
    continue
  }
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
  set master [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} slvt_name] } {
    set slvt [[ord::get_db] findMaster $slvt_name]
    if { $slvt ne "NULL" } {
      $inst swapMaster $slvt
      incr slvt_cells
    }
  }
}
puts "ECO: $slvt_cells freed cells moved to SLVT"

# LEGALIZATION
# A stronger port buffer need not fit where the base's stood, so both stand free and are legalized
# with the freed cells. The nets of every cell that moved are routed again.
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_names $name] || [dict get $start_names $name] eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
      lappend moved_nets [$iterm getNet]
    }
  }
}

foreach net [lsort -unique $moved_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [llength [lsort -unique $moved_nets]] nets routed again for the quad-in pins"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# TIMING REPAIR
# Setup and hold are repaired on extracted parasitics against the revision's budgets, and the
# touched nets are routed again. The tree's cells and nets are untouchable, so the repair works
# on data paths alone.
source $::env(ECO_REPAIR_TCL)

# SLVT ON THE LAST LATE PATHS
# What the repair leaves late is on texel_out_ready's way to the output slot clock gates. Every
# cell of a path within 10 ps of failing moves to SLVT on its own footprint, which keeps its pins
# and wires, and the parasitics are extracted again. Hold buffers, registers and clock gates keep
# their flavour.
proc slvt_on_late_paths { margin } {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } {
        continue
      }
      set inst [$::block findInst [get_full_name $cell]]
      if { $inst eq "NULL" || [$inst isDoNotTouch] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(HB|ICG|SDF|DFF|DHL|DLL)} $master] } {
        continue
      }
      if { [regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} slvt_name] } {
        set slvt [[ord::get_db] findMaster $slvt_name]
        if { $slvt ne "NULL" } {
          $inst swapMaster $slvt
          incr swapped
        }
      }
    }
  }
  return $swapped
}
for { set round 1 } { $round <= 3 } { incr round } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set swapped [slvt_on_late_paths 10]
  puts "ECO: SLVT round $round, $swapped cells"
  if { $swapped == 0 } {
    break
  }
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# HOLD MARGIN ON QUAD IN
# Flat timing of the whole hierarchy counts the port budgets from the mean clock arrival of all
# its registers, which at SS is 6.5 ps before that of the top's own port registers that the
# repair sees. A quad-in hold that the repair leaves at 1 ps then fails there, so every quad-in
# input is given a margin at both corners. On each path under it, the hold buffer that this
# revision added takes the next longer delay cell of its family, which adds no cell, and only
# the nets of the swapped and legalized cells are routed again.
proc quad_in_hold_round { margin } {
  set swapped {}
  foreach port [get_ports quad_in_*] {
    if { [get_property $port direction] ne "input" } {
      continue
    }
    set paths {}
    foreach corner [sta::corners] {
      lappend paths {*}[find_timing_paths -from $port -path_delay min -corner $corner -group_path_count 4 \
        -slack_max $margin]
    }
    foreach path_end $paths {
      set inst [lengthen_hold_buffer $path_end $swapped]
      if { $inst ne "NULL" } {
        lappend swapped $inst
        break
      }
    }
  }
  return $swapped
}

proc lengthen_hold_buffer { path_end swapped } {
  set added {}
  set kept {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" } {
      continue
    }
    set inst [$::block findInst [get_full_name $cell]]
    if { $inst eq "NULL" || [$inst isDoNotTouch] || [lsearch -exact $swapped $inst] >= 0
         || ![regexp {^HB[123]xp67_} [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $::start_names [$inst getName]] } {
      lappend kept $inst
    } else {
      lappend added $inst
    }
  }

  # A hold buffer of the base layout is lengthened only where the path has no added one. It is
  # then free to move, since its longer cell may not fit where it stood.
  set inst [lindex [concat $added $kept] 0]
  if { $inst eq "" } {
    return NULL
  }
  regexp {^HB([123])xp67_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour
  $inst swapMaster [[ord::get_db] findMaster HB[expr { $size + 1 }]xp67_ASAP7_75t_$flavour]
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
  return $inst
}

set quad_in_margin $::env(ECO_QUAD_IN_HOLD_MARGIN)
for { set round 1 } { $round <= 3 } { incr round } {
  global_route -start_incremental
  set swapped [quad_in_hold_round $quad_in_margin]
  puts "ECO: quad-in hold round $round, [llength $swapped] hold buffers lengthened"
  if { $swapped == {} } {
    global_route -end_incremental
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  set touched $swapped
  dict for { name location } $before {
    set inst [$block findInst $name]
    if { [$inst getLocation] ne $location } {
      lappend touched $inst
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
report_worst_slack -max
report_worst_slack -min

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $locked_here [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# FINISHING
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [string match $pattern* [$master getName]] } {
        lappend fill_masters [$master getName]
      }
    }
  }
}

# Fillers go back where the base revision had them, and the supplies of new cells are joined.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
    continue
  }
  if { ![dict exists $start_names $name] } {
    incr added
  } elseif { [dict get $start_names $name] ne [$inst getLocation] } {
    incr moved
  }
}
puts "ECO: [dict size $start_names] cells at the start, $added added, $moved moved"


orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
