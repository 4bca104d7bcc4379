set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr { [[lindex [$block getRows] 0] getSpacing] / double($dbu) }]

# BANK PAIRS
# A bank's two SRAMs share the bank's hierarchy.
set pairs [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {^(.*)[./][^./]+$} [$inst getName] -> bank] } {
    error "SRAM [$inst getName] is outside a bank"
  }
  dict lappend pairs $bank [$inst getName]
  set sram_width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
}
if { [dict size $pairs] != 4 } {
  error "expected four banks of SRAMs, found [dict size $pairs]"
}

# SRAM ROW
# One row along the north edge, banks from west to east. In each pair the first SRAM is
# mirrored, so that both pin edges face the gap between them, where the bank's logic sits.
set sram_pitch [expr { ceil($sram_width / $site - 1e-6) * $site }]
if { 2 * $sram_pitch + $::env(SRAM_PAIR_GAP) > $::env(QUADRANT_BANK_PITCH) + 1e-6 } {
  error "two SRAMs and their gap do not fit the bank pitch of $::env(QUADRANT_BANK_PITCH) um"
}
set index 0
foreach bank [lsort -dictionary [dict keys $pairs]] {
  set srams [lsort -dictionary [dict get $pairs $bank]]
  if { [llength $srams] != 2 } {
    error "bank $bank has [llength $srams] SRAMs, not two"
  }
  set west [expr { $::env(QUADRANT_BANK_WEST) + $index * $::env(QUADRANT_BANK_PITCH) }]
  set east [expr { $west + $sram_pitch + $::env(SRAM_PAIR_GAP) }]
  place_macro -macro_name [lindex $srams 0] -location [list $west $::env(SRAM_ROW_Y)] \
    -orientation MY -exact
  place_macro -macro_name [lindex $srams 1] -location [list $east $::env(SRAM_ROW_Y)] \
    -orientation R0 -exact
  incr index
}
