# Global and detailed routing

source flow/settings.tcl
source flow/read_corners.tcl
source flow/hold_record.tcl
set out_dir $::env(BUILD_DIR)/route
file mkdir $out_dir

# Read the clock tree stage
read_db $::env(BUILD_DIR)/cts/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global_route
set mode func
source flow/report_stage.tcl

# Repair on the global routes
unset_dont_use $hold_cells
global_route -start_incremental
repair_design
# Keep the buffers that the shift hold repair added, which look idle under the functional constraints.
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
set before [instance_names]
repair_timing -hold -hold_margin $route_hold_margin
record_added_cells $before $out_dir/hold_added_global.txt
source flow/mux_select.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement
set stage global_repaired
source flow/report_stage.tcl

# Check antennas on the global routes
check_antennas -report_file $out_dir/antenna_global.rpt
puts "route: global routes repaired"

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $drc_iterations
check_antennas -report_file $out_dir/antenna.rpt
puts "route: detailed route done"

# Write the checkpoint
write_db $out_dir/detailed.odb
