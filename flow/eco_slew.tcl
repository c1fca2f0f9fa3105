# Slew ECO on a routed layout: repeaters on long scan_in nets, routed incrementally, filled again

source flow/settings.tcl
# A test may give a settings file of its own
if {[info exists ::env(SLEW_ECO_SETTINGS)]} {
  source $::env(SLEW_ECO_SETTINGS)
} else {
  source flow/eco_slew_settings.tcl
}
source flow/read_corners.tcl
set out_dir $::env(SLEW_ECO_DIR)
file mkdir $out_dir

# Read the routed and filled layout
read_db $::env(SLEW_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $slew_eco_signal_layers -clock $clock_layers

proc eco_fail {message} {
  error "eco slew: FAIL, $message"
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Point at a distance along the path north (or south) from the driver to the load's row, then along that row
proc path_point {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  if {$distance <= $rise} {
    return [list $x0 [expr {$y0 + ($y1 >= $y0 ? $distance : -$distance)}]]
  }
  set run [expr {$distance - $rise}]
  list [expr {$x0 + ($x1 >= $x0 ? $run : -$run)}] $y1
}

# The one load of a net, which must be its only load besides its driver, a cell or the given number of ports
proc single_load {net what {ports 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != $ports} {
    eco_fail "$what [$net getName] has [llength $loads] loads and [llength [$net getBTerms]] ports, not one load and $ports ports"
  }
  lindex $loads 0
}

# Take the fill out, and hold every placed cell where it is, so that only the repeaters are placed
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco slew: [llength $held] placed cells held"

# Repeat each long scan_in net
global_route -start_incremental
set changed {}
set repeaters {}
set chains [expr {$core_chains + $ahb_chains}]
for {set index 0} {$index < $chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    eco_fail "no port scan_in\[$index\]"
  }
  set pin_buffer [[single_load [$bterm getNet] "scan_in\[$index\] net" 1] getInst]
  if {![string match scan_in_buffer_* [$pin_buffer getName]]} {
    eco_fail "scan_in\[$index\] reaches [$pin_buffer getName], not its pin buffer"
  }
  set driver [$pin_buffer findITerm Y]
  set net [$driver getNet]
  set load [single_load $net "scan_in\[$index\] buffered net"]
  set from [iterm_xy $driver]
  set to [iterm_xy $load]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {int(ceil($length / $slew_eco_segment)) - 1}]
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  if {$count <= 0} {
    puts [format "eco slew: scan_in\[%d\] %s to %s, %.1f um, kept" $index [$pin_buffer getName] $load_name $length]
    continue
  }
  lappend changed $net
  # From the load back to the driver, each repeater goes in ahead of the pin that the last one took
  set target $load_name
  for {set k $count} {$k >= 1} {incr k -1} {
    set point [path_point $from $to [expr {$length * $k / ($count + 1)}]]
    set buffer [insert_buffer -buffer_cell $slew_eco_buffer -load_pins [get_pins $target] -location $point \
      -buffer_name scan_in_repeater_${index}_$k -net_name scan_in_repeated_${index}_$k]
    set name [get_full_name $buffer]
    lappend repeaters $name
    set target $name/A
  }
  puts [format "eco slew: scan_in\[%d\] %s to %s, %.1f um, %d repeaters" $index [$pin_buffer getName] $load_name \
    $length $count]
}
if {![llength $repeaters]} {
  eco_fail "no scan_in net is longer than $slew_eco_segment um, so the ECO changes nothing"
}

# Place the repeaters, and free the held cells again
detailed_placement
foreach name $repeaters {
  set inst [$block findInst $name]
  puts [format "eco slew: repeater %s at %.2f %.2f" $name [expr {[[$inst getBBox] xMin] / double($dbu)}] \
    [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets again: the old wire of each net that lost its load, and the new nets
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_route.rpt \
  -bottom_routing_layer [lindex [split $slew_eco_signal_layers -] 0] \
  -top_routing_layer [lindex [split $slew_eco_signal_layers -] 1] \
  -droute_end_iter $drc_iterations
puts "eco slew: [llength $repeaters] repeaters on [llength $changed] nets routed"

# List the nets with new wiring: each net that lost its load, and the repeaters' output nets
set channel [open $out_dir/nets.txt w]
foreach net $changed {
  puts $channel [$net getName]
}
foreach name $repeaters {
  puts $channel [[[[$block findInst $name] findITerm Y] getNet] getName]
}
close $channel

# Fill the rows again and check the cells and the wires
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $out_dir/drc.rpt
set channel [open $out_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
check_antennas -report_file $out_dir/antenna.rpt
set channel [open $out_dir/antenna.rpt]
set antenna_lines [llength [regexp -all -inline -line {^.*\S.*$} [read $channel]]]
close $channel
puts "eco slew: $violations routing violations, antenna report of $antenna_lines lines"
if {$violations > 0 || $antenna_lines > 0} {
  eco_fail "the routed ECO fails its wire checks"
}

# Write the final database
write_db $out_dir/$::env(TOP).odb
write_def $out_dir/$::env(TOP).def
write_verilog $out_dir/$::env(TOP).v
puts "eco slew: final database written"

# Report timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage slew_eco
set mode func
source flow/report_stage.tcl
