# Scan chain order along the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(BUILD_DIR)/cts
file mkdir $out_dir

# Keep the tree before any change
write_db $out_dir/tree.odb
puts "scan reorder: wrote $out_dir/tree.odb, the tree before reorder and repair"

proc reorder_fail {message} {
  puts "scan reorder: FAIL $message"
  exit 1
}

proc is_pass_through {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Find the scan inputs and the chain end reached from a net, with the buffers on the way to each
# The walk passes buffers and inverters, and stops at the chain's scan_out buffer.
proc scan_loads {net end_buffer} {
  set flops {}
  set ends {}
  set passed {}
  set pending [list [list $net {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net path
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst getName] eq $end_buffer} {
        lappend ends $inst
        lappend passed {*}$path
      } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        lappend passed {*}$path
      } elseif {$pin eq "A" && [is_pass_through $inst]} {
        lappend pending [list [[$inst findITerm Y] getNet] [concat $path [list $inst]]]
      }
    }
  }
  list $flops $ends $passed
}

# Find the first cell of the path that serves a scan_out port alone
# The stitch puts scan_out_buffer_<N> there, but the placement's repairs can remove it or take a functional
# buffer or inverter into the path, so the walk goes back from the port while each net has one load.
proc chain_end {index} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    reorder_fail "no net on scan_out\[$index\]"
  }
  set net [$scan_out getNet]
  set end ""
  while 1 {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![is_pass_through $driver]} {
      break
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set end $driver
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end eq ""} {
    reorder_fail "scan_out\[$index\] is not driven through a buffer or inverter of its own"
  }
  return $end
}

# Trace one chain from its scan_in port to its scan_out port
proc trace_chain {index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    reorder_fail "no port scan_in\[$index\]"
  }
  set end_buffer [[chain_end $index] getName]
  set net [$scan_in getNet]
  set flops {}
  set seen {}
  set head_net ""
  set link_buffers {}
  while 1 {
    lassign [scan_loads $net $end_buffer] loads ends passed
    if {[llength $loads] + [llength $ends] != 1} {
      reorder_fail "chain $index after [llength $flops] flops reaches [llength $loads] scan inputs and [llength $ends] ends"
    }
    if {$head_net eq ""} {
      # Find the net that feeds the first scan input
      set head_net $net
      foreach buffer $passed {
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] in $loads || [$iterm getInst] in $ends} {
            set head_net $output
          }
        }
      }
    } else {
      lappend link_buffers {*}$passed
    }
    if {[llength $ends]} {
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $seen [$flop getName]]} {
      reorder_fail "chain $index loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }

  # Follow the scan_out buffer to the port
  set buffer [lindex $ends 0]
  set pending [list [[$buffer findITerm Y] getNet]]
  set reached 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [is_pass_through [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {!$reached} {
    reorder_fail "chain $index: $end_buffer does not reach scan_out\[$index\]"
  }
  list $flops $head_net $link_buffers
}

# Find the scan flops of each domain, leaving out the spares
set domain_of {}
set spares {}
foreach domain {clk_core hclk} {
  foreach cell [all_registers -clock [get_clocks $domain] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match ${spare_prefix}* $name]} {
      lappend spares $name
      continue
    }
    if {[dict exists $domain_of $name]} {
      reorder_fail "$name is clocked by both domains"
    }
    dict set domain_of $name $domain
  }
}

# Trace the chains as stitched
set chain_count [dict create clk_core $core_chains hclk $ahb_chains]
set total_chains [expr {$core_chains + $ahb_chains}]
set old_chains {}
set old_link_buffers {}
set head_nets {}
set chained {}
for {set index 0} {$index < $total_chains} {incr index} {
  lassign [trace_chain $index] flops head_net link_buffers
  lappend old_chains $flops
  lappend old_link_buffers {*}$link_buffers
  dict set head_nets $index $head_net
  foreach name $flops {
    if {![dict exists $domain_of $name]} {
      reorder_fail "chain $index holds $name, which is no scan flop of either domain"
    }
    dict set chained $name $index
  }
}
if {[dict size $chained] != [dict size $domain_of]} {
  reorder_fail "the chains hold [dict size $chained] flops of [dict size $domain_of]"
}
puts "scan reorder: traced $total_chains chains of [dict size $chained] flops, [llength $spares] spare flops outside,\
 [llength $old_link_buffers] buffers on the links"

# Chain domains, kept by index
set chain_domain {}
set old_index 0
foreach flops $old_chains {
  set domains [lsort -unique [lmap name $flops {dict get $domain_of $name}]]
  if {[llength $domains] != 1} {
    reorder_fail "chain $old_index mixes the domains $domains"
  }
  dict set chain_domain $old_index [lindex $domains 0]
  incr old_index
}

# Pair each synchronizer first stage with its second stage
proc source_register {net registers} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $registers [$inst getName]]} {
      return [$inst getName]
    }
    if {![is_pass_through $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc sink_registers {net registers} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      } elseif {[[$iterm getMTerm] getName] eq "A" && [is_pass_through $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set second_of {}
set first_of {}
dict for {name domain} $domain_of {
  set inst [$block findInst $name]
  set source [source_register [[$inst findITerm D] getNet] $domain_of]
  if {$source eq "" || [dict get $domain_of $source] eq $domain} {
    continue
  }
  set sinks [sink_registers [[$inst findITerm QN] getNet] $domain_of]
  if {[llength $sinks] != 1 || [dict get $domain_of [lindex $sinks 0]] ne $domain} {
    reorder_fail "synchronizer stage $name feeds [llength $sinks] registers"
  }
  dict set second_of $name [lindex $sinks 0]
  dict set first_of [lindex $sinks 0] $name
}
puts "scan reorder: [dict size $second_of] synchronizer pairs"

# Walk each leaf net up its tree
# Buffers and inverters pass on pin A and clock gates on CLK. The walk ends at the clock mux or port.
proc tree_path {net} {
  set path {}
  while {$net ne "NULL" && [lsearch -exact $path $net] < 0} {
    lappend path $net
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  lmap net $path {$net getName}
}

set leaf_of {}
set leaf_paths {}
dict for {name domain} $domain_of {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    reorder_fail "$name has no clock net"
  }
  set leaf [$net getName]
  dict set leaf_of $name $leaf
  if {![dict exists $leaf_paths $leaf]} {
    dict set leaf_paths $leaf [tree_path $net]
  }
}

# Count the stages from the leaves up to the net that two clock paths share
proc parting_level {leaf_paths first second} {
  if {$first eq $second} {
    return 0
  }
  set first_path [dict get $leaf_paths $first]
  set second_path [dict get $leaf_paths $second]
  set first_index 0
  foreach net $first_path {
    set second_index [lsearch -exact $second_path $net]
    if {$second_index >= 0} {
      return [expr {max($first_index, $second_index)}]
    }
    incr first_index
  }
  return root
}

# Take each leaf's mean late clock arrival
set arrival_sum {}
set arrival_count {}
foreach domain {clk_core hclk} {
  foreach pin [all_registers -clock [get_clocks $domain] -clock_pins] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {![dict exists $leaf_of $name]} {
      continue
    }
    set leaf [dict get $leaf_of $name]
    if {![dict exists $arrival_sum $leaf]} {
      dict set arrival_sum $leaf 0.0
    }
    dict set arrival_sum $leaf [expr {[dict get $arrival_sum $leaf] + [get_property $pin arrival_max_rise]}]
    dict incr arrival_count $leaf
  }
}
set leaf_arrival {}
dict for {leaf total} $arrival_sum {
  dict set leaf_arrival $leaf [expr {$total / [dict get $arrival_count $leaf]}]
}
puts "scan reorder: [dict size $leaf_paths] leaf nets, tree depth up to\
 [tcl::mathfunc::max {*}[lmap path [dict values $leaf_paths] {llength $path}]] nets"

# Count the SI pins under the hold margin
proc scan_hold {margin} {
  set under 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $margin} {
      incr under
    }
  }
  return $under
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc port_xy {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Measure a chain: wire pin to pin, leaf groups, links across leaves and the levels where they part
proc chain_figures {index flops} {
  upvar #0 leaf_of leaf_of leaf_paths leaf_paths second_of second_of dbu dbu
  set block [ord::get_db_block]
  set wire [distance [port_xy [$block findBTerm "scan_in\[$index\]"]] \
    [pin_xy [[$block findInst [lindex $flops 0]] findITerm SI]]]
  set groups 1
  set across 0
  set forced 0
  set levels {}
  set longest 0
  set previous [lindex $flops 0]
  foreach name [lrange $flops 1 end] {
    set from [[$block findInst $previous] findITerm QN]
    set to [[$block findInst $name] findITerm SI]
    set link [distance [pin_xy $from] [pin_xy $to]]
    set wire [expr {$wire + $link}]
    set longest [expr {max($longest, $link)}]
    set level [parting_level $leaf_paths [dict get $leaf_of $previous] [dict get $leaf_of $name]]
    dict incr levels $level
    if {$level ne "0"} {
      incr across
      if {[dict exists $second_of $previous] && [dict get $second_of $previous] eq $name} {
        incr forced
      } else {
        incr groups
      }
    }
    set previous $name
  }
  set buffer [chain_end $index]
  set wire [expr {$wire + [distance [pin_xy [[$block findInst $previous] findITerm QN]] [pin_xy [$buffer findITerm A]]]}]
  set wire [expr {$wire + [distance [pin_xy [$buffer findITerm Y]] [port_xy [$block findBTerm "scan_out\[$index\]"]]]}]
  list [llength $flops] $groups $across $forced $levels [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]
}

proc level_text {levels} {
  set text {}
  foreach level [lsort -dictionary [dict keys $levels]] {
    if {$level ne "0"} {
      lappend text "$level:[dict get $levels $level]"
    }
  }
  join $text " "
}

proc report_chains {label chains} {
  upvar #0 chain_domain chain_domain
  set totals {0 0 0 0 {} 0.0}
  set longest_link 0.0
  set index 0
  foreach flops $chains {
    lassign [chain_figures $index $flops] length groups across forced levels wire longest
    set longest_link [expr {max($longest_link, $longest)}]
    puts [format "scan reorder: %s chain %2d %-8s length %4d, leaf groups %3d, links across leaves %4d (%d forced),\
 by parting level %s, scan wire %.0f um" $label $index [dict get $chain_domain $index] $length $groups $across $forced \
      [level_text $levels] $wire]
    lassign $totals total_length total_groups total_across total_forced total_levels total_wire
    dict for {level count} $levels {
      dict incr total_levels $level $count
    }
    set totals [list [expr {$total_length + $length}] [expr {$total_groups + $groups}] [expr {$total_across + $across}] \
      [expr {$total_forced + $forced}] $total_levels [expr {$total_wire + $wire}]]
    incr index
  }
  lassign $totals length groups across forced levels wire
  puts [format "scan reorder: %s total %d flops, leaf groups %d, links across leaves %d (%d forced),\
 by parting level %s, scan wire %.0f um, longest link %.1f um" $label $length $groups $across $forced [level_text $levels] \
    $wire $longest_link]
}

# Mark the flops whose QN is near setup failure
# A long scan link on such a QN slows its functional paths, so the ordering keeps their links short.
set guarded {}
foreach pin [get_pins -hierarchical */QN] {
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {[dict exists $domain_of $name]} {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $scan_reorder_setup_guard} {
      dict set guarded $name 1
    }
  }
}
puts "scan reorder: [dict size $guarded] flops within $scan_reorder_setup_guard ps of setup failure at QN"

# Report the stitched order
estimate_parasitics -placement
set hold_before [list [sta::worst_slack -min] [sta::total_negative_slack -min] [scan_hold $hold_margin] \
  [sta::worst_slack -max]]
report_chains stitched $old_chains

# Gather each domain's units into leaf groups
# A unit is one flop, or a synchronizer's two stages, placed at its first flop and guarded by its last.
proc flop_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set groups {}
dict for {name domain} $domain_of {
  if {[dict exists $first_of $name]} {
    continue
  }
  set members [list $name]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  lassign [flop_centre $name] x y
  dict lappend groups [list $domain [dict get $leaf_of $name]] [list $x $y $members [dict exists $guarded [lindex $members end]]]
}

# Order the parts of one row along x, taking the latest clock first within the window
# A later capture clock costs hold, so the part with the latest clock among those within the window of the
# first one goes first. Of parts whose clocks come within the tolerance of the latest, the one whose clock path
# parts lowest from the previous part's goes first. The caller negates x for a row that runs east to west.
proc order_groups {parts} {
  upvar #0 leaf_arrival leaf_arrival leaf_paths leaf_paths scan_reorder_window window scan_reorder_tolerance tolerance dbu dbu
  set pending [lsort -real -index 1 $parts]
  set ordered {}
  set previous ""
  while {[llength $pending]} {
    set west [lindex $pending 0 1]
    set candidates {}
    set latest -1e30
    set index 0
    foreach part $pending {
      if {[lindex $part 1] > $west + $window * $dbu} {
        break
      }
      set arrival [dict get $leaf_arrival [lindex $part 0]]
      set latest [expr {max($latest, $arrival)}]
      lappend candidates [list $index $arrival]
      incr index
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate index arrival
      if {$arrival < $latest - $tolerance} {
        continue
      }
      set level 0
      if {$previous ne ""} {
        set level [parting_level $leaf_paths $previous [lindex $pending $index 0]]
        if {$level eq "root"} {
          set level 1000
        }
      }
      set key [list $level [expr {-$arrival}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
          ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $index
        set best_key $key
      }
    }
    set part [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lappend ordered $part
    set previous [lindex $part 0]
  }
  return $ordered
}

# Order the units of one leaf part in strips, along x on one strip and back on the next
# The strip height that gives the least wire for the part's spread is about sqrt(3 * area / units), and an odd
# count of strips leaves the part on the side opposite its start. Of the four corners to start from, the one
# that costs the least wire from the previous part and on to the next is taken.
proc serpentine {units from_x from_y from_guarded to_x to_y} {
  upvar #0 scan_reorder_guard_weight weight
  if {[llength $units] < 3} {
    set west_first [lsort -real -index 1 $units]
    set east_first [lreverse $west_first]
    set orders [list $west_first $east_first]
  } else {
    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lmap unit $units {lindex $unit 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set y_min [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
    set strip_height [expr {sqrt(3.0 * $width * max(1.0, $height) / [llength $units])}]
    set strips [expr {max(1, int(round($height / $strip_height)))}]
    if {$strips % 2 == 0} {
      incr strips -1
    }
    set keyed {}
    foreach unit $units {
      set strip [expr {min($strips - 1, int(([lindex $unit 2] - $y_min) * $strips / ($height + 1.0)))}]
      set along [expr {$strip % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
      lappend keyed [list $strip $along $unit]
    }
    set south_west [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
    set keyed [lmap item $keyed {list [expr {-[lindex $item 0]}] [expr {$strips % 2 ? [lindex $item 1] : -[lindex $item 1]}] [lindex $item 2]}]
    set north_west [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
    set orders [list $south_west $north_west [lreverse $south_west] [lreverse $north_west]]
  }
  set best ""
  foreach order $orders {
    set first [lindex $order 0]
    set last [lindex $order end]
    set cost [expr {(abs([lindex $first 1] - $from_x) + abs([lindex $first 2] - $from_y)) * (1 + $weight * $from_guarded)}]
    if {$to_x ne ""} {
      set cost [expr {$cost + (abs([lindex $last 1] - $to_x) + abs([lindex $last 2] - $to_y)) * (1 + $weight * [lindex $last 4])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $order
      set best_cost $cost
    }
  }
  return $best
}

# Shorten a part's path by reversing stretches of it while that saves wire
# The previous part's end is held as the fixed start, and the next part's centre as the fixed end where there is one.
# A link that touches a guarded flop counts its length times the guard weight for each guarded end.
proc shorten_path {units from_x from_y from_guarded to_x to_y} {
  upvar #0 scan_reorder_guard_weight weight
  set points [list [list $from_x $from_y $from_guarded]]
  foreach unit $units {
    lappend points [list [lindex $unit 1] [lindex $unit 2] [lindex $unit 4]]
  }
  set open_end [expr {$to_x eq ""}]
  if {!$open_end} {
    lappend points [list $to_x $to_y 0]
  }
  set last [expr {[llength $points] - 1}]
  set improved 1
  set passes 0
  while {$improved && $passes < 20} {
    set improved 0
    incr passes
    for {set i 1} {$i < $last} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay ag
      lassign [lindex $points $i] bx by bg
      set ab [expr {(abs($ax - $bx) + abs($ay - $by)) * (1 + $weight * ($ag + $bg))}]
      set end [expr {$open_end ? $last : $last - 1}]
      for {set j [expr {$i + 1}]} {$j <= $end} {incr j} {
        lassign [lindex $points $j] cx cy cg
        set delta [expr {(abs($ax - $cx) + abs($ay - $cy)) * (1 + $weight * ($ag + $cg)) - $ab}]
        if {$j < $last} {
          lassign [lindex $points [expr {$j + 1}]] dx dy dg
          set delta [expr {$delta + (abs($bx - $dx) + abs($by - $dy)) * (1 + $weight * ($bg + $dg))
                           - (abs($cx - $dx) + abs($cy - $dy)) * (1 + $weight * ($cg + $dg))}]
        }
        if {$delta < -1e-6} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set units [lreplace $units [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $units [expr {$i - 1}] [expr {$j - 1}]]]]
          lassign [lindex $points $i] bx by bg
          set ab [expr {(abs($ax - $bx) + abs($ay - $by)) * (1 + $weight * ($ag + $bg))}]
          set improved 1
        }
      }
    }
  }
  return $units
}

# Fill the chains of each domain south to north
set filled_chains {}
foreach domain {clk_core hclk} {
  set flop_total 0
  set sorted_groups {}
  dict for {key units} $groups {
    lassign $key group_domain leaf
    if {$group_domain ne $domain} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach unit $units {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
      incr flop_total [llength [lindex $unit 2]]
    }
    set count [llength $units]
    lappend sorted_groups [list $leaf [expr {$x / $count}] [expr {$y / $count}] [lsort -real -index 1 $units]]
  }
  set sorted_groups [lsort -real -index 2 $sorted_groups]

  # Queue the units south to north, group by group
  set queue {}
  foreach group $sorted_groups {
    foreach unit [lindex $group 3] {
      lappend queue [list [lindex $group 0] {*}$unit]
    }
  }

  # Cut the queue at the quotas, taking a single flop ahead where a pair would overfill a chain
  set count [dict get $chain_count $domain]
  set short [expr {$flop_total / $count}]
  set long_chains [expr {$flop_total % $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set quota [expr {$short + ($chain < $long_chains)}]
    set taken {}
    set filled 0
    while {$filled < $quota} {
      set found -1
      set index 0
      foreach unit $queue {
        if {[llength [lindex $unit 3]] <= $quota - $filled} {
          set found $index
          break
        }
        incr index
      }
      if {$found < 0} {
        reorder_fail "$domain chain $chain cannot be filled to $quota flops"
      }
      lappend taken [lindex $queue $found]
      incr filled [llength [lindex $queue $found 3]]
      set queue [lreplace $queue $found $found]
    }
    dict lappend filled_chains $domain $taken
  }
  if {[llength $queue]} {
    reorder_fail "$domain has [llength $queue] units left after its chains were filled"
  }
}

# Give each chain the scan_out buffer nearest its flops
# The buffers stay where the stitch left them, at the old chain ends, so the new end has to come to its buffer.
set chain_units {}
foreach domain {clk_core hclk} {
  set indexes {}
  dict for {index chain_dom} $chain_domain {
    if {$chain_dom eq $domain} {
      lappend indexes $index
    }
  }
  set fills [dict get $filled_chains $domain]
  if {[llength $indexes] != [llength $fills]} {
    reorder_fail "$domain has [llength $fills] chains for [llength $indexes] scan ports"
  }
  set pairs {}
  set fill_number 0
  foreach taken $fills {
    foreach index $indexes {
      set buffer [chain_end $index]
      lassign [pin_xy [$buffer findITerm A]] buffer_x buffer_y
      set nearest 1e30
      foreach unit $taken {
        set nearest [expr {min($nearest, abs([lindex $unit 1] - $buffer_x) + abs([lindex $unit 2] - $buffer_y))}]
      }
      lappend pairs [list $nearest $fill_number $index]
    }
    incr fill_number
  }
  set used_fills {}
  set used_indexes {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair nearest fill_number index
    if {[dict exists $used_fills $fill_number] || [dict exists $used_indexes $index]} {
      continue
    }
    dict set used_fills $fill_number 1
    dict set used_indexes $index 1
    dict set chain_units $index [lindex $fills $fill_number]
  }
}

# Order each chain as a loop cut at its scan_out buffer
# The parts of the south half run west to east and those of the north half back east to west, so the loop closes
# with short links at both ends. The cut puts the part nearest the buffer last. The scan_in port drives the long
# wire to the first flop, and the weak QN of the last flop drives only a short one.
set new_chains {}
for {set index 0} {$index < $total_chains} {incr index} {
  set taken [dict get $chain_units $index]

  # Split the chain's units into parts by leaf
  set parts {}
  foreach unit $taken {
    dict lappend parts [lindex $unit 0] $unit
  }
  set part_list {}
  dict for {leaf units} $parts {
    set x 0.0
    set y 0.0
    foreach unit $units {
      set x [expr {$x + [lindex $unit 1]}]
      set y [expr {$y + [lindex $unit 2]}]
    }
    lappend part_list [list $leaf [expr {$x / [llength $units]}] $units [expr {$y / [llength $units]}] \
      [llength $units]]
  }

  # Halve the parts at the median flop
  set half [expr {[llength $taken] / 2.0}]
  set counted 0
  set south {}
  set north {}
  foreach part [lsort -real -index 3 $part_list] {
    if {$counted < $half} {
      lappend south $part
    } else {
      lappend north [lreplace $part 1 1 [expr {-[lindex $part 1]}]]
    }
    incr counted [lindex $part 4]
  }
  set loop [concat [order_groups $south] [order_groups $north]]

  # Cut the loop after the part nearest the buffer
  lassign [pin_xy [[chain_end $index] findITerm A]] buffer_x buffer_y
  set cut 0
  set nearest 1e30
  set position 0
  foreach part $loop {
    set distance [expr {abs(abs([lindex $part 1]) - $buffer_x) + abs([lindex $part 3] - $buffer_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set cut $position
    }
    incr position
  }
  set ordered [concat [lrange $loop [expr {$cut + 1}] end] [lrange $loop 0 $cut]]

  # Put the flops of each part in a short path, a pair's second stage right after its first
  set flops {}
  lassign [port_xy [$block findBTerm "scan_in\[$index\]"]] from_x from_y
  set from_guarded 0
  foreach part $ordered next [lrange $ordered 1 end] {
    if {$next ne ""} {
      set to_x [expr {abs([lindex $next 1])}]
      set to_y [lindex $next 3]
    } else {
      set to_x $buffer_x
      set to_y $buffer_y
    }
    set units [serpentine [lindex $part 2] $from_x $from_y $from_guarded $to_x $to_y]
    set units [shorten_path $units $from_x $from_y $from_guarded $to_x $to_y]
    foreach unit $units {
      lappend flops {*}[lindex $unit 3]
    }
    lassign [lrange [lindex $units end] 1 2] from_x from_y
    set from_guarded [lindex $units end 4]
  }
  lappend new_chains $flops
}

# Reconnect the scan inputs
set end_cells {}
for {set index 0} {$index < $total_chains} {incr index} {
  dict set end_cells $index [chain_end $index]
}
for {set index 0} {$index < $total_chains} {incr index} {
  set net [dict get $head_nets $index]
  foreach name [lindex $new_chains $index] {
    set inst [$block findInst $name]
    set pin [$inst findITerm SI]
    $pin connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out"]
      $output connect $net
    }
  }
  set buffer_input [[dict get $end_cells $index] findITerm A]
  $buffer_input connect $net
}

# Remove link buffers left without loads
set link_names [lmap buffer $old_link_buffers {$buffer getName}]
set removed 0
set pending $link_names
while {[llength $pending]} {
  set pending [lassign $pending name]
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  set loads 0
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$output getBTerms]]
  }
  if {$loads} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed

  # Look again at the buffer that fed it
  if {$input ne "NULL"} {
    set driver [$input getFirstDriverInst]
    if {$driver ne "NULL" && [$driver getName] in $link_names} {
      lappend pending [$driver getName]
    }
  }
}
puts "scan reorder: removed $removed of [llength $link_names] link buffers, left without loads"

# Check the new chains against the rules and the intended order
set traced {}
for {set index 0} {$index < $total_chains} {incr index} {
  lassign [trace_chain $index] flops
  if {$flops ne [lindex $new_chains $index]} {
    reorder_fail "chain $index traces to [llength $flops] flops, not the [llength [lindex $new_chains $index]] intended"
  }
  foreach name $flops {
    if {[dict exists $traced $name]} {
      reorder_fail "$name is in two chains"
    }
    if {[dict get $domain_of $name] ne [dict get $chain_domain $index]} {
      reorder_fail "$name of [dict get $domain_of $name] is in [dict get $chain_domain $index] chain $index"
    }
    dict set traced $name $index
  }
  if {[dict exists $second_of [lindex $flops end]]} {
    reorder_fail "chain $index ends on the synchronizer first stage [lindex $flops end]"
  }
}
if {[lsort [dict keys $traced]] ne [lsort [dict keys $chained]]} {
  reorder_fail "the chained flops changed: [dict size $traced] now, [dict size $chained] before"
}
dict for {first second} $second_of {
  set index [dict get $traced $first]
  set chain [lindex $new_chains $index]
  if {[lindex $chain [expr {[lsearch -exact $chain $first] + 1}]] ne $second} {
    reorder_fail "synchronizer $first is not followed by $second"
  }
}
foreach name $spares {
  if {[dict exists $traced $name]} {
    reorder_fail "spare flop $name is chained"
  }
}
foreach domain {clk_core hclk} {
  set lengths {}
  dict for {index chain_dom} $chain_domain {
    if {$chain_dom eq $domain} {
      lappend lengths [llength [lindex $new_chains $index]]
    }
  }
  if {[llength $lengths] != [dict get $chain_count $domain]} {
    reorder_fail "$domain has [llength $lengths] chains, not [dict get $chain_count $domain]"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    reorder_fail "$domain chain lengths $lengths differ by more than one"
  }
}
puts "scan reorder: traced the new chains, every rule holds"

# Buffer each scan input at its pin
# The placement's port buffering leaves out ports held constant, and the functional constraints hold scan_in
# low, so no scan_in port has a buffer of its own, and a port that meets its first flop directly breaks the
# sign-off's port-buffer rule. In 1.0 and 1.1 the repairs happened to leave a buffer on every scan_in net, and
# after the reorder one kept none. Each scan_in port gets a BUFx2 at its pin, which also spares the tester the
# wire to the first flop.
set core [$block getCoreArea]
set inset [expr {$dbu / 2}]
set buffered {}
for {set index 0} {$index < $total_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  lassign [port_xy $bterm] x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports "scan_in\[$index\]"]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_in_buffer_$index \
    -net_name scan_in_buffered_$index]
  lappend buffered $index
}
foreach index $buffered {
  lassign [trace_chain $index] flops
  if {$flops ne [lindex $new_chains $index]} {
    reorder_fail "chain $index changed when its scan input was buffered"
  }
}
puts "scan reorder: buffered [llength $buffered] scan inputs at their pins (chains [join $buffered {, }])"

# Report the new order and the hold it leaves
report_chains reordered $new_chains
estimate_parasitics -placement
set hold_after [list [sta::worst_slack -min] [sta::total_negative_slack -min] [scan_hold $hold_margin] \
  [sta::worst_slack -max]]
foreach label {before after} figures [list $hold_before $hold_after] {
  lassign $figures wns tns under setup_wns
  puts [format "scan reorder: functional hold %s the reorder wns %.1f ps, tns %.1f ps, %d SI pins under the %s ps margin,\
 setup wns %.1f ps" $label $wns $tns $under $hold_margin $setup_wns]
}

# Write the chain list, the order and the rules
set chain_file [open $out_dir/scan_chains.txt w]
set order_file [open $out_dir/scan_order.txt w]
puts $order_file "# chain domain position instance leaf stage"
for {set index 0} {$index < $total_chains} {incr index} {
  set flops [lindex $new_chains $index]
  set domain [dict get $chain_domain $index]
  puts $chain_file "chain $index $domain [llength $flops] [lindex $flops 0] [lindex $flops end]"
  set position 0
  foreach name $flops {
    set stage -
    if {[dict exists $second_of $name]} {
      set stage first
    } elseif {[dict exists $first_of $name]} {
      set stage second
    }
    puts $order_file "$index $domain $position $name [dict get $leaf_of $name] $stage"
    incr position
  }
}
close $chain_file
close $order_file
set rules_file [open $out_dir/scan_rules.txt w]
dict for {domain count} $chain_count {
  puts $rules_file "chains $domain $count"
}
dict for {name domain} $domain_of {
  puts $rules_file "flop $name $domain"
}
dict for {first second} $second_of {
  puts $rules_file "pair $first $second"
}
foreach name $spares {
  puts $rules_file "spare $name"
}
close $rules_file
puts "scan reorder: wrote $out_dir/scan_chains.txt, $out_dir/scan_order.txt and $out_dir/scan_rules.txt"

# Keep the reordered tree before the repairs
write_db $out_dir/reordered.odb
puts "scan reorder: wrote $out_dir/reordered.odb, the reordered tree before repair"
