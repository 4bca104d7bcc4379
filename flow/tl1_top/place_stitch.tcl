source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# FENCES
# The fences steer global placement alone. Repair buffers join no group, and legalization would
# push those on the fenced registers' nets out of the strips, so the fences go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
