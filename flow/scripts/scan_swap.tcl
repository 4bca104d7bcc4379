set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# FLOP SWAP
# Each flop becomes the scan flop of the same clock edge, drive and Vt, under its own name.
# ASAP7's scan flops have QN alone, as the netlist's flops do, so the outputs keep their nets.
# Until the chains are stitched, SI takes the flop's own output.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFF* $master_name] } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt] } {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "no scan flop for $master_name in the loaded libraries"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block "scan_qn_$swapped"]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "Scan swap: $swapped flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the SE pin of the clock gates that it inserts low, and the gated flops would
# then hold in shift. Each gate's SE joins scan_en, and a tie cell left without a load goes.
set joined 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if { $old_net == $scan_en_net } {
    continue
  }
  if { $old_net != "NULL" } {
    $test_enable disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
      foreach iterm [$old_net getITerms] {
        if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $test_enable connect $scan_en_net
  incr joined
}

puts "Scan swap: clock gate test enables joined to scan_en: $joined"

# CONSTRAINTS
# A constraint that names a register went with the flop that it named, so the constraints are
# read once more for the scan flops, which carry the same names.
read_sdc $::env(FLOW_SDC_SOURCE)
