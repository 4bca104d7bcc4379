# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The partitions' grid up to M6, then M7 straps across the partitions and a mesh of M8 and
# M9 above, whose M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand on the routing tracks (0.064 um pitch), and each pair leaves only the
# minimum space between its rails. Outside the partitions a pair every 2.688 um blocks 38% of
# the M7 tracks, which the top's own logic can spare.
set m7_pitch 2.688
set m7_offset 2.008
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset -starts_with GROUND

# The M9 straps follow the chip's power bumps, which stand 50 um apart on each rail, the VSS
# bumps half a pitch from the VDD bumps in both directions (bump map in the specification). One
# period of 50 um holds 12 straps at a pitch of 4.167 um, as wide as the deck allows, since
# pdngen drops a strap that stands less than twice the wide-metal spacing from another. The
# three straps under each 16 um pad are of the bump's net, so both rails are fed alike.
# Offsets count from the core's corner, the bumps from the die's.
set mesh_width 1.96
set mesh_period 50.0
set mesh_pitch [expr { $mesh_period / 12 }]
set mesh_slots {VDD VDD VDD VDD VSS VDD VSS VSS VSS VSS VDD VSS}
set bump_vdd_x 18.75
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr { [[$block getCoreArea] xMin] / double($dbu) }]
for {set slot 0} {$slot < [llength $mesh_slots]} {incr slot} {
  set centre [expr { $bump_vdd_x + ($slot - 2) * $mesh_pitch }]
  # A slot that would stand over the core's edge starts one period in.
  if { $centre - $mesh_width / 2 < $core_x } {
    set centre [expr { $centre + $mesh_period }]
  }
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_period \
    -offset [expr { $centre - $core_x }] -nets [lindex $mesh_slots $slot]
}

# The M8 straps carry the current sideways to the M9 straps under the pads, and both rails need
# it, so they alternate at the pitch of the M9 straps.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 2.24 -pitch 8.4 -offset 2.0 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing from V6 up, so these connections take a
# wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.24 0.24}

# PARTITION GRIDS
# Each partition's supply pins are its M6 straps, met by the M7 straps over it. In the sign-off
# analysis a partition's current enters the top's grid near the partition's middle, so over the
# partitions a second pair stands halfway between the core grid's pairs. The top routes little
# on M7 there.
foreach master {tl1_quadrant tl1_addr_tag} {
  set inst [lindex [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $master] 0 0]
  set inst_x [expr { [[$inst getBBox] xMin] / double($dbu) }]
  set offset [expr { fmod($core_x + $m7_offset + $m7_pitch / 2 - $inst_x, $m7_pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $m7_pitch }]
  }
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
  add_pdn_stripe -grid $master -layer M7 -width 0.416 -spacing 0.096 -pitch $m7_pitch -offset $offset -starts_with GROUND
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid $master -layers {M7 M8}
}
