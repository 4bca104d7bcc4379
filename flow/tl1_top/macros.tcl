set block [ord::get_db_block]

# PARTITIONS
# The address/tag column and the four quadrants stand at the origins of the shared
# floorplan, all R0, so that every quadrant is the same abstract on the same tracks.
set quadrants {}
set addr_tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tl1_quadrant { lappend quadrants [$inst getName] }
    tl1_addr_tag { lappend addr_tags [$inst getName] }
  }
}
if { [llength $quadrants] != 4 || [llength $addr_tags] != 1 } {
  error "expected four quadrants and one address/tag partition, found [llength $quadrants] and [llength $addr_tags]"
}

place_macro -macro_name [lindex $addr_tags 0] -location $::env(TOP_ADDR_TAG_ORIGIN) -orientation R0 -exact
foreach quadrant [lsort -dictionary $quadrants] y $::env(TOP_QUADRANT_Y) {
  place_macro -macro_name $quadrant -location [list $::env(TOP_QUADRANT_X) $y] -orientation R0 -exact
}
