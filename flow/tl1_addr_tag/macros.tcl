set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_west [expr { [$core xMin] / double($dbu) }]
set site [expr { [[lindex [$block getRows] 0] getSpacing] / double($dbu) }]

# SRAM STACK
# The tag SRAMs stand in one stack against the east edge, pins to the west, in name order
# from the south, so that each tag bank's two ways lie together. The write enable pin lies
# 0.22 um under an SRAM's top edge, and its wire broke the M4 spacing to the obstruction of an
# SRAM that abutted above. A gap of six M4 tracks keeps every pin on its track.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [$inst getName]
    set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
    set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  }
}
if { [llength $srams] != 8 } {
  error "expected eight tag SRAMs, found [llength $srams]"
}

set x [expr { $core_west + floor(($core_east - $width - $core_west) / $site) * $site }]
set y $::env(SRAM_STACK_Y)
set gap 0.288
foreach sram [lsort -dictionary $srams] {
  place_macro -macro_name $sram -location [list $x $y] -orientation R0 -exact
  set y [expr { $y + $height + $gap }]
}
