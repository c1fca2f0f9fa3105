# Tap reach

# Collect the taps of every row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_by_row {}
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

# Check that every site of every row lies within reach of a tap in its row
set reach [expr {round($tap_reach * $dbu)}]
set worst 0
set misses 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  set xs {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $left && $x < $right} {
        lappend xs $x
      }
    }
  }
  if {![llength $xs]} {
    set distance [expr {$right - $left}]
  } else {
    set xs [lsort -integer $xs]
    set distance [expr {max([lindex $xs 0] - $left, $right - [lindex $xs end])}]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set distance [expr {max($distance, ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2)}]
    }
  }
  set worst [expr {max($worst, $distance)}]
  if {$distance > $reach} {
    incr misses
  }
}
puts "taps: [llength [$block getRows]] rows, $tap_count taps, farthest site [format %.2f [expr {double($worst) / $dbu}]] um from a tap"
if {$misses} {
  error "taps: $misses rows have sites beyond $tap_reach um of a tap"
}
