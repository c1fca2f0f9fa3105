# Wire measures of the ECO nets

# Add the wire of each net to its layer's length, and count the vias
# A wire shape is measured along its long side less its width, which gives the centre line.
proc measure_wires {nets} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set lengths [dict create]
  set vias [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr vias [$via getName]
      } else {
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
      }
    }
  }
  return [list $lengths $vias]
}

# Write a measure as a line of the log
proc describe_wires {measure} {
  lassign $measure lengths vias
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set by_layer {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend by_layer "$layer [format %.1f [expr {double([dict get $lengths $layer]) / $dbu}]]"
  }
  set via_counts {}
  foreach via [lsort [dict keys $vias]] {
    lappend via_counts "$via [dict get $vias $via]"
  }
  return "[format %.1f [expr {double($total) / $dbu}]] um of wire ([join $by_layer {, }] um), vias [join $via_counts {, }]"
}
