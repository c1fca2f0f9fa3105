# Metal-only ECO on spare cells

source flow/settings.tcl
source flow/eco_wires.tcl
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

# Read the released layout
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the patch
set taps {}
set gates {}
proc eco_tap {net driver master} {
  lappend ::taps $net $driver $master
}
proc eco_gate {net type inputs {moves {}}} {
  lappend ::gates [list $net $type $inputs $moves]
}
set flops {}
set scans [dict create]
proc eco_flop {net domain data {moves {}} {spare {}}} {
  lappend ::flops [list $net $domain $data $moves $spare]
}
proc eco_scan {net next_pin enable} {
  dict set ::scans $net [list $next_pin $enable]
}
source $::env(ECO_PATCH)
puts "eco: patch $::env(ECO_PATCH), [llength $gates] gates and [llength $flops] flops on [expr {[llength $taps] / 3}] nets of the start netlist"

# Find cells by name and measure distances
# Names in the database escape the brackets of bus bits, and the patch gives them plain.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc distance {from to} {
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Check each tapped net and its driver
# The patch names nets and cells of one netlist, so any other driver means that it is applied to the wrong layout.
set tap_drivers [dict create]
foreach {net_name driver_name master_prefix} $taps {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name in $::env(ECO_START)"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "eco: $net_name has [llength $drivers] drivers, expected $driver_name"
  }
  set driver [[lindex $drivers 0] getInst]
  set master_name [[$driver getMaster] getName]
  if {[plain_name $driver] ne $driver_name || ![string match ${master_prefix}_* $master_name]} {
    error "eco: $net_name is driven by [plain_name $driver] ($master_name), expected $driver_name ($master_prefix)"
  }
  dict set tap_drivers $net_name $driver
}

# Check the pins that move and the inputs of each gate
# Flop outputs come first, so that gates can read them; a flop's data input can come from any patch net.
proc check_moves {net_name moves} {
  foreach pin $moves {
    set inst [find_inst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
      error "eco: no pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net eq "NULL" || ![dict exists $::tap_drivers [$net getName]]} {
      error "eco: $pin is not on a tapped net"
    }
    if {[$inst isDoNotTouch]} {
      error "eco: $pin belongs to a dont_touch cell"
    }
  }
}
set patch_nets {}
foreach flop $flops {
  lassign $flop net_name domain data moves
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists already"
  }
  if {![dict exists $scans $net_name]} {
    error "eco: flop $net_name has no scan link"
  }
  lassign [dict get $scans $net_name] next_pin enable
  if {![dict exists $tap_drivers $enable]} {
    error "eco: flop $net_name takes its scan enable from $enable, which is not a tapped net"
  }
  check_moves $net_name [concat $moves [list $next_pin]]
  lappend patch_nets $net_name
}
foreach flop $flops {
  set data [lindex $flop 2]
  set gate_nets {}
  foreach gate $gates {
    lappend gate_nets [lindex $gate 0]
  }
  if {![dict exists $tap_drivers $data] && $data ni $patch_nets && $data ni $gate_nets} {
    error "eco: flop [lindex $flop 0] reads $data, which is neither a tapped net nor a patch net"
  }
}
foreach gate $gates {
  lassign $gate net_name type inputs moves
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists already"
  }
  foreach input $inputs {
    if {![dict exists $tap_drivers $input] && $input ni $patch_nets} {
      error "eco: $net_name reads $input, which is neither a tapped net nor the output of an earlier gate"
    }
  }
  check_moves $net_name $moves
  lappend patch_nets $net_name
}

# Collect the spare groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "eco: no cell named ${spare_prefix}*"
}

# List the free spares of a group
# A spare is free while its inputs sit on its group's tie nets and its output drives nothing.
# The clock pin of a spare flop is wired from the start and does not count.
proc is_free {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${::spare_prefix}${group}_low_* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}
proc free_spares {group type} {
  set found {}
  foreach inst [dict get $::groups $group] {
    if {[string match flop_* $type]} {
      set match [string match "${::spare_prefix}${group}_${type}_*" [$inst getName]]
    } else {
      set match [regexp "^${type}x\\d" [[$inst getMaster] getName]]
    }
    if {$match && [is_free $inst $group]} {
      lappend found $inst
    }
  }
  return $found
}

# Find the nearest group that has every gate of the patch
set patch_points {}
foreach {net_name driver} $tap_drivers {
  lappend patch_points [center $driver]
}
foreach gate $gates {
  foreach pin [lindex $gate 3] {
    lappend patch_points [center [find_inst [file dirname $pin]]]
  }
}
foreach flop $flops {
  foreach pin [concat [lindex $flop 3] [lindex [dict get $scans [lindex $flop 0]] 0]] {
    lappend patch_points [center [find_inst [file dirname $pin]]]
  }
}
set patch_center [mean_point $patch_points]
set needed [dict create]
foreach gate $gates {
  dict incr needed [lindex $gate 1]
}
foreach flop $flops {
  dict incr needed flop_[lindex $flop 1]
}
set ranked {}
foreach {group members} $groups {
  set points {}
  foreach inst $members {
    lappend points [center $inst]
  }
  lappend ranked [list $group [distance [mean_point $points] $patch_center]]
}
set chosen ""
foreach entry [lsort -real -index 1 $ranked] {
  lassign $entry group group_distance
  set enough 1
  dict for {type count} $needed {
    if {[llength [free_spares $group $type]] < $count} {
      puts "eco: group $group has too few free $type spares"
      set enough 0
    }
  }
  if {$enough} {
    set chosen $group
    break
  }
}
if {$chosen eq ""} {
  error "eco: no spare group has the gates of the patch"
}
set x_min 1e30
set x_max -1e30
set y_min 1e30
set y_max -1e30
foreach inst [dict get $groups $chosen] {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
puts "eco: group $chosen at x [format %.1f [expr {$x_min / $dbu}]]-[format %.1f [expr {$x_max / $dbu}]] um,\
 y [format %.1f [expr {$y_min / $dbu}]]-[format %.1f [expr {$y_max / $dbu}]] um,\
 [format %.1f $group_distance] um from the cells of the patch"

# Pick for each flop a free spare of its domain
# A spare on the clock net of the flop that its scan link feeds is taken first, so that the new link starts
# and ends on one leaf of the tree, and the nearest such spare of all.
set picked [dict create]
foreach flop $flops {
  lassign $flop net_name domain data moves
  set next_pin [lindex [dict get $scans $net_name] 0]
  set next_inst [find_inst [file dirname $next_pin]]
  set next_clock [[$next_inst findITerm CLK] getNet]
  set points [list [center $next_inst]]
  foreach pin $moves {
    lappend points [center [find_inst [file dirname $pin]]]
  }
  set target [mean_point $points]
  set best ""
  foreach inst [free_spares $chosen flop_$domain] {
    if {[lindex $flop 4] ne "" && [$inst getName] ne [lindex $flop 4]} {
      continue
    }
    set same_leaf [expr {[[$inst findITerm CLK] getNet] eq $next_clock}]
    set spare_distance [distance [center $inst] $target]
    if {$best eq "" || $same_leaf > $best_leaf || ($same_leaf == $best_leaf && $spare_distance < $best_distance)} {
      set best $inst
      set best_leaf $same_leaf
      set best_distance $spare_distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare [lindex $flop 4] for $net_name in group $chosen"
  }
  dict set picked $net_name $best
  puts "eco: spare [$best getName] [[$best getMaster] getName] drives $net_name, [format %.1f $best_distance] um from the cells it connects,\
 [expr {$best_leaf ? "on" : "not on"}] the clock net of [file dirname $next_pin]"
}

# Pick for each gate the free spare nearest the cells that it connects
foreach gate $gates {
  lassign $gate net_name type inputs moves
  set points {}
  foreach input $inputs {
    if {[dict exists $tap_drivers $input]} {
      lappend points [center [dict get $tap_drivers $input]]
    } else {
      lappend points [center [dict get $picked $input]]
    }
  }
  foreach pin $moves {
    lappend points [center [find_inst [file dirname $pin]]]
  }
  set target [mean_point $points]
  set best ""
  foreach inst [free_spares $chosen $type] {
    if {[lsearch -exact [dict values $picked] $inst] >= 0} {
      continue
    }
    set spare_distance [distance [center $inst] $target]
    if {$best eq "" || $spare_distance < $best_distance} {
      set best $inst
      set best_distance $spare_distance
    }
  }
  dict set picked $net_name $best
  puts "eco: spare [$best getName] [[$best getMaster] getName] drives $net_name, [format %.1f $best_distance] um from the cells it connects"
}

# Move a pin to a net, and note both nets
# The tie nets are dont_touch, which bars their pins from moving, so the flag is lifted for the move alone.
set changed [dict create]
set pin_moves {}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict lappend ::changed [$old getName] removed
    lappend ::pin_moves [list removed [$old getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  $iterm connect $net
  dict lappend ::changed [$net getName] added
  lappend ::pin_moves [list added [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Wire the spares
# Each flop's output net is made first, since gates read it, and its inputs are wired once every gate is.
foreach flop $flops {
  lassign $flop net_name domain data moves
  set inst [dict get $picked $net_name]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $net_name]
  move_pin [$inst findITerm QN] $net
  foreach pin $moves {
    set iterm [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
    puts "eco: move $pin from [[$iterm getNet] getName] to $net_name"
    move_pin $iterm $net
  }
}
foreach gate $gates {
  lassign $gate net_name type inputs moves
  set inst [dict get $picked $net_name]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $net_name]
  set input_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend input_pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output_pin $iterm
    }
  }
  if {[llength $input_pins] != [llength $inputs]} {
    error "eco: [$inst getName] has [llength $input_pins] inputs, $net_name needs [llength $inputs]"
  }
  foreach iterm $input_pins input $inputs {
    move_pin $iterm [$block findNet $input]
  }
  move_pin $output_pin $net
  foreach pin $moves {
    set iterm [[find_inst [file dirname $pin]] findITerm [file tail $pin]]
    puts "eco: move $pin from [[$iterm getNet] getName] to $net_name"
    move_pin $iterm $net
  }
}

# Wire each flop's data and scan enable, and put it in its chain ahead of the pin that its link fed
foreach flop $flops {
  lassign $flop net_name domain data moves
  lassign [dict get $scans $net_name] next_pin enable
  set inst [dict get $picked $net_name]
  move_pin [$inst findITerm D] [$block findNet $data]
  move_pin [$inst findITerm SE] [$block findNet $enable]
  set next_iterm [[find_inst [file dirname $next_pin]] findITerm [file tail $next_pin]]
  set link [$next_iterm getNet]
  move_pin [$inst findITerm SI] $link
  puts "eco: link [$link getName] feeds $net_name, whose output feeds $next_pin"
  move_pin $next_iterm [$block findNet $net_name]
}

# Check the new nets and the nets left without a load
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "eco: $net_name has $drivers drivers after the edit"
  }
  if {$loads == 0 && $net_name in $patch_nets} {
    error "eco: $net_name drives nothing"
  }
  if {$loads == 0} {
    puts "eco: $net_name drives nothing now"
  }
}

# Count the spares left
set left [dict create]
foreach inst [dict get $groups $chosen] {
  if {[string match *_tie_* [$inst getName]]} {
    continue
  }
  set master_name [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]
  dict incr left $master_name 0
  if {[is_free $inst $chosen]} {
    dict incr left $master_name
  }
}
set summary {}
foreach master_name [lsort [dict keys $left]] {
  lappend summary "$master_name [dict get $left $master_name]"
}
puts "eco: spares left in group $chosen: [join $summary {, }]"

# List the nets to route and the nets to trim or extend
# Nets of the start keep their wiring here. The trim step cuts the branches to lost pins,
# and the routing session adds a branch to each gained pin, so that no wire above M3 moves.
set route_list $patch_nets
set kept_nets {}
foreach net_name [lsort [dict keys $changed]] {
  if {$net_name ni $patch_nets} {
    lappend kept_nets [$block findNet $net_name]
    puts "eco: edit $net_name in place (pins [join [lsort -unique [dict get $changed $net_name]] { and }])"
  }
}
puts "eco: wiring of the edited nets [describe_wires [measure_wires $kept_nets]]"
puts "eco: [llength $route_list] new nets to route, [llength $kept_nets] nets of the start edited in place"

# Write the edited layout, the nets to route and the dont_touch flags, which DEF does not carry
write_db $out_dir/edited.odb
write_def $out_dir/edited.def
set channel [open $out_dir/nets.txt w]
puts $channel [join $route_list \n]
close $channel
set channel [open $out_dir/moves.txt w]
puts $channel [join $pin_moves \n]
close $channel
set channel [open $out_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel [list net [$net getName]]
  }
}
close $channel
puts "eco: wrote $out_dir/edited.def, [llength $route_list] nets to route and [llength $pin_moves] pin moves"
