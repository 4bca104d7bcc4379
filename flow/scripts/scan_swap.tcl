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
