# Pins of release 1.1 scaled to the outline

# Read the 1.1 pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
lassign $pins_reference_die reference_width reference_height
set pins_file [open $pins_reference_file]
set reference_pins {}
foreach line [split [read $pins_file] "\n"] {
  if {[regexp {^place_pin -pin_name \{?([^ \}]+)\}? -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} $line -> name layer x y width height]} {
    lappend reference_pins [list $name $layer $x $y $width $height]
  }
}
close $pins_file
if {[llength $reference_pins] != [llength [get_ports *]]} {
  error "pins scaled: [llength $reference_pins] pins in $pins_reference_file for [llength [get_ports *]] ports"
}

# Sort the pins by edge and by position along it
set edges {west {} east {} south {} north {}}
foreach pin $reference_pins {
  lassign $pin name layer x y
  if {$x < 1.0} {
    dict lappend edges west [list $y $pin]
  } elseif {$x > $reference_width - 1.0} {
    dict lappend edges east [list $y $pin]
  } elseif {$y < 1.0} {
    dict lappend edges south [list $x $pin]
  } elseif {$y > $reference_height - 1.0} {
    dict lappend edges north [list $x $pin]
  } else {
    error "pins scaled: $name at $x $y lies on no edge"
  }
}

# Scale each edge's positions onto the tracks, keeping the order and at least the original spacing up to two tracks
proc snap_to_track {value} {
  global pin_track_offset pin_track_pitch
  return [expr {$pin_track_offset + round(($value - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

foreach edge {west east south north} {
  set along_scale [expr {$edge in {west east} ? $die_height / $reference_height : $die_width / $reference_width}]
  set previous_reference ""
  set previous_new ""
  foreach entry [lsort -real -index 0 [dict get $edges $edge]] {
    lassign $entry position pin
    lassign $pin name layer x y width height
    set new_position [snap_to_track [expr {$position * $along_scale}]]
    if {$previous_new ne ""} {
      set gap [expr {min($position - $previous_reference, 2 * $pin_track_pitch)}]
      set new_position [expr {max($new_position, $previous_new + $gap)}]
    }
    switch $edge {
      west { set location [list $x $new_position] }
      east { set location [list [expr {$die_width - ($reference_width - $x)}] $new_position] }
      south { set location [list $new_position $y] }
      north { set location [list $new_position [expr {$die_height - ($reference_height - $y)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
    set previous_reference $position
    set previous_new $new_position
  }
  puts "pins scaled: [llength [dict get $edges $edge]] pins on the $edge edge, scaled by [format %.4f $along_scale]"
}
