# Placement, supply and constraint checks

# Check legality
check_placement -verbose
puts "checks: placement legal"

# Check that the macros lie inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
    error "checks: macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "checks: macro [$inst getName] leaves the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    error "checks: macro [$inst getName] is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "checks: macros [$inst getName] and $other overlap"
    }
  }
  lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: [expr {[llength $macro_boxes] / 2}] macros inside the core, on the grid and apart"

# Check that every cell reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "checks: supplies connected"

# List constraint gaps
check_setup -verbose
puts "checks: constraints listed"
