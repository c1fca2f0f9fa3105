# Floorplan, macros, pins, taps and power grid

source flow/settings.tcl
source flow/read_design.tcl
set out_dir $::env(BUILD_DIR)/floorplan
file mkdir $out_dir

# Read the netlist
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts "floorplan: $cell_count cells of [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Size the core
set tap_master_cell [[ord::get_db] findMaster $tap_master]
set row_height [expr {double([$tap_master_cell getHeight]) / $dbu}]
set site_width [expr {double([[$tap_master_cell getSite] getWidth]) / $dbu}]
set tap_area_share [expr {double([$tap_master_cell getWidth]) / $dbu / $tap_distance}]
if {$core_width eq ""} {
  set placed_area [expr {$cell_area * (1 + $scan_repair_margin) + $macro_area}]
  set core_area [expr {$placed_area / ($target_utilization - $tap_area_share)}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$core_height * $aspect_ratio}]
  puts "floorplan: outline computed from the netlist, [format %.1f $placed_area] um2 to place, [format %.1f $core_area] um2 of core"
} else {
  puts "floorplan: outline frozen in the settings"
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um"

# Record the derivation, which the settings take over when the outline is frozen
set record [open $out_dir/outline.tcl w]
puts $record "# Netlist of $cell_count cells, [format %.1f $cell_area] um2, with [expr {round($scan_repair_margin * 100)}]% added and [format %.1f $macro_area] um2 of macros, at [expr {round($target_utilization * 100)}]% utilization"
puts $record "set core_width [format %.3f $core_width]"
puts $record "set core_height [format %.3f $core_height]"
close $record

# Make the die and rows
set core_left [expr {round($core_margin / $site_width) * $site_width}]
set core_bottom [expr {round($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the macros
set banks {}
set extrema {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks [$inst getName] } \
    $extrema_master { lappend extrema [$inst getName] }
}
set banks [lsort -dictionary $banks]
set extrema [lsort -dictionary $extrema]
if {[llength $banks] != 8 || [llength $extrema] != 2} {
  error "floorplan: expected 8 banks and 2 extrema macros, found [llength $banks] and [llength $extrema]"
}
set bank_master_cell [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank_master_cell getWidth]) / $dbu}]
set extrema_master_cell [[ord::get_db] findMaster $extrema_master]
set extrema_width [expr {double([$extrema_master_cell getWidth]) / $dbu}]
set extrema_height [expr {double([$extrema_master_cell getHeight]) / $dbu}]

# Place the bank row
# Bank 2p is turned R180 (pins east) and bank 2p+1 mirrored MX (pins west), so each pair faces its channel.
set pair_pitch [expr {2 * $bank_width + $bank_channel}]
set bank_row_end [expr {$core_left + $bank_row_start + 4 * $pair_pitch}]
if {$bank_row_end > $core_right - $macro_halo} {
  error "floorplan: the bank row ends at [format %.2f $bank_row_end] um, past the core edge at [format %.2f $core_right] um"
}
for {set bank 0} {$bank < 8} {incr bank} {
  set pair [expr {$bank / 2}]
  set x [expr {$core_left + $bank_row_start + $pair * $pair_pitch}]
  if {$bank % 2 == 0} {
    set orient R180
  } else {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orient MX
  }
  place_macro -macro_name [lindex $banks $bank] -location [list $x $core_bottom] -orientation $orient
  puts "floorplan: bank $bank [lindex $banks $bank] at [format %.2f $x] $orient"
}

# Place the extrema pair in the northwest corner
# Lower each macro a track at a time while the snap of its pins onto the tracks lifts it past the core.
proc place_below_top {name x top height orient} {
  set block [ord::get_db_block]
  set limit [expr {round($top * [$block getDbUnitsPerMicron])}]
  set y [expr {$top - $height}]
  set inst [$block findInst $name]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    if {[[$inst getBBox] yMax] <= $limit} {
      return
    }
    set y [expr {$y - 0.048}]
  }
  error "floorplan: $name does not fit below the core top"
}
place_below_top [lindex $extrema 0] $core_left $core_top $extrema_height R180
place_below_top [lindex $extrema 1] [expr {$core_left + $extrema_width + $extrema_channel}] $core_top $extrema_height MX
set extrema_end [expr {$core_left + 2 * $extrema_width + $extrema_channel}]

# Fix the macros and give them halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst -$halo -$halo $halo $halo
  }
}

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/taps.tcl

# Place the pins
set half_height [expr {$die_top / 2}]
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region left:0-[expr {$core_bottom + 4}]
set_io_pin_constraint -pin_names [get_ports smp_*] -region left:[expr {$core_bottom + 5}]-$half_height -group -order
set_io_pin_constraint -pin_names [get_ports ts_*] -region right:$half_height-$die_top -group -order
set_io_pin_constraint -pin_names [concat [get_ports ahb_*] [get_ports {hclk rst_ahb_n}]] -region top:$ahb_pin_start-$ahb_pin_end
set_io_pin_constraint -pin_names [concat [get_ports scan_in*] [get_ports {scan_clk scan_en scan_mode}]] -region bottom:0-[expr {$core_left + $bank_row_start - 1}]
set_io_pin_constraint -pin_names [get_ports scan_out*] -region bottom:[expr {$bank_row_end + 1}]-$die_right -group -order
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south

# Build the power grid
source flow/power_grid.tcl

# Swap flops for scan flops
source flow/scan_swap.tcl

# Write the checkpoint
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
report_design_area
puts "floorplan: done"
