set block [ord::get_db_block]

# A leaf net is taken only if no clock gate stands between it and the clock port.
proc leaf_is_free { net } {
  global leaf_free
  if { [info exists leaf_free([$net getName])] } {
    return $leaf_free([$net getName])
  }
  set free 1
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { [string match ICG* [[$inst getMaster] getName]] || $input == "NULL" || [$input getNet] == "NULL" } {
      set free [string match ICG* [[$inst getMaster] getName]]
      set free [expr { !$free }]
    } else {
      set free [leaf_is_free [$input getNet]]
    }
  }
  set leaf_free([$net getName]) $free
  return $free
}

# SRAM CLOCKS
# Each SRAM joins the leaf net of the nearest flop on an ungated branch.
if { [info exists ::sram_clock_pins] } {
  foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if { $clock == "NULL" || ![string match SDF* [[$inst getMaster] getName]]
           || ![leaf_is_free [$clock getNet]] } {
        continue
      }
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $clock
        set best_distance $distance
      }
    }
    if { $best == "" } {
      error "no flop to clock [[$iterm getInst] getName] from $root"
    }
    $iterm connect [$best getNet]
  }
  puts "SRAM clock pins hung on leaf nets: [llength $::sram_clock_pins]"
}

# REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree built
# before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
