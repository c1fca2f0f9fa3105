# Hold repair on extracted wires in one mode

source flow/settings.tcl
source flow/read_corners.tcl
source flow/hold_record.tcl
set out_dir $::env(BUILD_DIR)/route
set mode $::env(MODE)

# Read the routed design and its extracted wires
read_db $out_dir/$::env(ECO_INPUT).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$::env(ECO_INPUT)_$mode.spef

# Repair hold and route the changed nets
# The global-route estimate of the SRAM clock stubs is short, so hold is judged on extracted wires.
# The SPEF is read inside the edit session, which would otherwise time on placement estimates.
unset_dont_use $hold_cells
global_route -start_incremental
read_spef $out_dir/$::env(ECO_INPUT)_$mode.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set stage routed
source flow/report_stage.tcl
set before [instance_names]
repair_timing -hold -hold_margin $eco_hold_margin
record_added_cells $before $out_dir/hold_added_eco_$mode.txt
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_$mode.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $drc_iterations
puts "route: $mode hold repaired on extracted wires"

# Write the checkpoint
write_db $out_dir/$::env(ECO_OUTPUT).odb
if {[info exists ::env(ECO_DEF)]} {
  write_def $out_dir/$::env(ECO_OUTPUT).def
}

# Report on the new wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set stage routed_repaired
source flow/report_stage.tcl
