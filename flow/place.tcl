# Detailed placement and repair

source flow/settings.tcl
source flow/read_design.tcl
set out_dir $::env(BUILD_DIR)/place

# Read the global placement
read_db $out_dir/global.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
# Bound the fanout and include the ports under case analysis, so that scan_en gets a buffer tree.
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design -case_ports
detailed_placement
puts "place: design repaired"

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
puts "place: timing repaired"

# Write the checkpoint
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

# Report the functional mode
set mode func
source flow/report_mode.tcl

# Estimate congestion with a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
puts "place: congestion estimated"
