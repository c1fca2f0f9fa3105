# Global placement and scan stitching

source flow/settings.tcl
source flow/read_design.tcl
set out_dir $::env(BUILD_DIR)/place
file mkdir $out_dir

# Read the floorplan
read_db $::env(BUILD_DIR)/floorplan/floorplan.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing
global_placement -timing_driven -density $place_density
puts "global place: done"

# Stitch the chains where the flops now stand
source flow/scan_stitch.tcl

# Add the spare cells, outside the chains
source flow/spares.tcl

# Legalize
detailed_placement
source flow/checks.tcl

# Write the checkpoint
write_db $out_dir/global.odb
write_def $out_dir/global.def
write_verilog $out_dir/global.v
puts "global place: checkpoint written"
