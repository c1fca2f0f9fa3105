# Fill, final checkpoint and extracted timing

source flow/settings.tcl
source flow/read_corners.tcl
set out_dir $::env(BUILD_DIR)/final
file mkdir $out_dir

# Read the routed design
read_db $::env(BUILD_DIR)/route/routed.odb

# Fill the rows
# The fill cells carry only the rails, so they need no routing after the wires are in.
filler_placement $fill_cells
global_connect
check_placement
puts "finish: rows filled"

# Check the wires
detailed_route -check_only -output_drc $out_dir/drc.rpt
check_antennas -report_file $out_dir/antenna.rpt
puts "finish: wires checked"

# Write the final database before extraction, which drops the router's patches
write_db $out_dir/$::env(TOP).odb
write_def $out_dir/$::env(TOP).def
write_verilog $out_dir/$::env(TOP).v
puts "finish: final database written"

# Report timing on extracted wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage final
set mode func
source flow/report_stage.tcl
