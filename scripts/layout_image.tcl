foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 1000
if { [info exists ::env(LAYOUT_WIDTH)] } {
  set width $::env(LAYOUT_WIDTH)
}
set layers {M6}
if { [info exists ::env(LAYOUT_LAYERS)] } {
  set layers $::env(LAYOUT_LAYERS)
}

# VIEW
# Cells, macros and pins over the supply straps of the chosen layers. Taps, end caps and
# signal wires are left out, as they hide the placement at this scale.
set options [list -display_option {Layers/* false}]
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Nets/Clock false}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}

save_image -width $width {*}$options $::env(LAYOUT_IMAGE)
