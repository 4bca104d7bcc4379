# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins,
# which the top reaches from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A level may set its own M5 and M6 straps, as width, spacing, pitch and offset. A fifth
# figure for M5 limits the straps to that many pairs from the west.
set m5_straps [expr { [info exists ::env(M5_STRAPS)] ? $::env(M5_STRAPS) : {0.12 0.072 5.4 0.3} }]
lassign $m5_straps width spacing pitch offset pairs
set limit [expr { $pairs eq "" ? {} : [list -number_of_straps $pairs] }]
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$limit

# SRAM STRAPS
# A level may also lay M5 pairs of its own across its SRAMs, as width, spacing, pitch and
# pairs, centred on the middle of the SRAMs and running the whole core. Sign-off feeds each
# SRAM's current into its M4 bars at the macro's middle, so a pair there carries most of it.
if { [info exists ::env(SRAM_M5_STRAPS)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set middle [expr { ([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu }]
  set core_west [expr { [[$block getCoreArea] xMin] / double($dbu) }]
  lassign $::env(SRAM_M5_STRAPS) width spacing pitch pairs
  set first [expr { $middle - (($pairs - 1) * $pitch + $width + $spacing) / 2.0 }]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
    -offset [expr { $first - $core_west }] -number_of_straps $pairs -snap_to_grid
}

# SINGLE STRAPS
# A level may add M5 straps of one net each, as net, width and offset. The M6 straps of that
# net then reach the strap's outer edge, as they did where an earlier pitch put a strap there.
if { [info exists ::env(M5_SINGLE_STRAPS)] } {
  foreach { net width offset } $::env(M5_SINGLE_STRAPS) {
    add_pdn_stripe -grid core -layer M5 -nets $net -width $width -pitch $offset -offset $offset \
      -number_of_straps 1 -allow_out_of_core
  }
}
set m6_straps [expr { [info exists ::env(M6_STRAPS)] ? $::env(M6_STRAPS) : {0.288 0.096 5.4 0.513} }]
lassign $m6_straps width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their width, met by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
add_pdn_connect -grid sram -layers {M4 M5}
