# Hold repair in scan shift

source flow/settings.tcl
source flow/read_corners.tcl
source flow/hold_record.tcl
set out_dir $::env(BUILD_DIR)/cts

# Read the functional result under the shift constraints
read_db $out_dir/cts_func.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set stage cts_built
set mode shift
source flow/report_stage.tcl

# Repair hold on the chains
# Setup is left alone, because the shift clock has nine times the functional period.
unset_dont_use $hold_cells
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
record_added_cells $before $out_dir/hold_added_shift.txt
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: shift hold repaired"

# Write the checkpoint
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
set stage cts
source flow/report_stage.tcl
