# SRAM CLOCKS
# The tree builder gives SRAMs a macro tree of their own, which clocks them well before the
# flops and costs hold buffers on every SRAM input. Their clock pins come off the clock net
# for the build, and each gets a buffer of its own from the nearest leaf after it.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin direction] != "input" || [get_property $pin clocks] == {} } {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
