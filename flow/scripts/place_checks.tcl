set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_def $::env(RESULTS_DIR)/3_place.def
source [file join [file dirname [info script]] place_report.tcl]

# ENDPOINTS
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(REPORTS_DIR)/3_endpoints.rpt
set report [open $::env(REPORTS_DIR)/3_endpoints.rpt]
set endpoint_text [read $report]
close $report
if { [string trim $endpoint_text] != "" } {
  puts $endpoint_text
  error "placement has unconstrained or unclocked endpoints"
}

# MACROS
# Every macro must be fixed inside the core, on the site grid in x, and clear of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set site [[lindex [$block getRows] 0] getSpacing]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site != 0 } {
    error "macro $name is off the site grid"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# CLOCK GATES
source [file join [file dirname [info script]] check_clock_gates.tcl]

# SUPPLIES
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    check_power_grid -net [$net getName]
  }
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr unpowered
    }
  }
}
if { $unpowered > 0 } {
  error "$unpowered supply pins are on no net"
}
puts "Placement checks passed: [llength $macros] macros, supplies joined, every endpoint timed"
