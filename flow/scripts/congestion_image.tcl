foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# The placer's estimate of routing demand (RUDY) over the placed cells. The partitions show
# their own obstructions, which say nothing of the top's routing over them.
set options [list -display_option {Layers/* false}]
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Nets/Clock false}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]

save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_IMAGE)
