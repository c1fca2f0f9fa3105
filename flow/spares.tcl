# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Collect the placed cells of each unit
set unit_cells [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cell_count
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit prefixes domains} $spare_units {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict lappend unit_cells $unit $inst
      }
    }
  }
}
set named_count 0
foreach {unit prefixes domains} $spare_units {
  if {![dict exists $unit_cells $unit]} {
    error "spares: no placed cell matches $prefixes"
  }
  incr named_count [llength [dict get $unit_cells $unit]]
}

# Find the net that clocks most flops of each domain
set clock_nets [dict create]
foreach domain {clk_core hclk} {
  set counts [dict create]
  foreach pin [all_registers -clock [get_clocks $domain] -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict incr counts [[$iterm getNet] getName]
    }
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  dict set clock_nets $domain [$block findNet [lindex $ranked 0]]
  puts "spares: $domain flops on [lindex $ranked 0]"
}

# Size the groups against the cell count
proc input_count {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}
set group_size [dict get $spare_flops clk_core]
set group_inputs [expr {[dict get $spare_flops clk_core] * ([input_count $spare_flop] - 1)}]
foreach {master_name count} $spare_gates {
  incr group_size $count
  incr group_inputs [expr {$count * [input_count $master_name]}]
}
incr group_size [expr {($group_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_count [expr {max(1, round($spare_share * $cell_count / $group_size))}]

# Find the anchor of each group
# The cells of a unit are cut into slices of equal count along x, and each group goes to the cell nearest its slice's centre.
proc slice_anchors {cells slices} {
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set anchors {}
  for {set slice 0} {$slice < $slices} {incr slice} {
    set members [lrange $keyed [expr {$slice * [llength $keyed] / $slices}] [expr {($slice + 1) * [llength $keyed] / $slices - 1}]]
    set x_sum 0.0
    set y_sum 0.0
    foreach member $members {
      set x_sum [expr {$x_sum + [lindex $member 0]}]
      set y_sum [expr {$y_sum + [lindex $member 1]}]
    }
    set x_mean [expr {$x_sum / [llength $members]}]
    set y_mean [expr {$y_sum / [llength $members]}]
    set best ""
    set best_distance 1e30
    foreach member $members {
      set distance [expr {abs([lindex $member 0] - $x_mean) + abs([lindex $member 1] - $y_mean)}]
      if {$distance < $best_distance} {
        set best [lindex $member 2]
        set best_distance $distance
      }
    }
    lappend anchors [$best getLocation]
  }
  return $anchors
}

# Make a cell of a group at the next place of its cluster
proc place_spare {name master_name} {
  upvar cursor_x cursor_x cursor_y cursor_y anchor_x anchor_x
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $cursor_x $cursor_y
  $inst setPlacementStatus PLACED
  set cursor_x [expr {$cursor_x + [$master getWidth]}]
  if {$cursor_x - $anchor_x > $::spare_cluster_width * [$block getDbUnitsPerMicron]} {
    set cursor_x $anchor_x
    set cursor_y [expr {$cursor_y + $::row_height}]
  }
  return $inst
}

# Make the groups
set kept {}
set group 0
set spare_total 0
foreach {unit prefixes domains} $spare_units {
  set cells [dict get $unit_cells $unit]
  set slices [expr {max(1, round(double($group_count) * [llength $cells] / $named_count))}]
  foreach anchor [slice_anchors $cells $slices] {
    lassign $anchor anchor_x cursor_y
    set cursor_x $anchor_x
    set inputs {}
    set members 0

    # Place the gates
    foreach {master_name count} $spare_gates {
      set kind [string tolower [regsub {_ASAP7.*$} $master_name {}]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [place_spare ${spare_prefix}${group}_${kind}_$index $master_name]
        lappend kept [$inst getName]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        incr members
      }
    }

    # Place the flops of each domain on its clock net
    foreach {domain count} $spare_flops {
      if {$domain ni $domains} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [place_spare ${spare_prefix}${group}_flop_${domain}_$index $spare_flop]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect [dict get $clock_nets $domain]
          } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        incr members
      }
    }

    # Tie every input low, a few inputs to each tie cell
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set tie [place_spare ${spare_prefix}${group}_tie_[expr {$first / $spare_tie_fanout}] $spare_tie]
      set net [odb::dbNet_create $block ${spare_prefix}${group}_low_[expr {$first / $spare_tie_fanout}]]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend kept [$tie getName] [$net getName]
      incr members
    }
    puts "spares: group $group of $members cells near $unit at\
 ([format %.1f [expr {double($anchor_x) / $dbu}]], [format %.1f [expr {double([lindex $anchor 1]) / $dbu}]]) um"
    incr spare_total $members
    incr group
  }
}
global_connect

# Keep the gates and ties from repair
# The flops stay free, because the tree builder stops at a dont_touch register (ODB-0370).
set_dont_touch $kept
puts "spares: $spare_total cells in $group groups, [format %.2f [expr {100.0 * $spare_total / ($cell_count + $spare_total)}]]% of the cells"
