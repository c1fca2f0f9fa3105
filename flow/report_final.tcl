# Extracted timing of the final database in one mode

source flow/settings.tcl
source flow/read_corners.tcl
set out_dir $::env(BUILD_DIR)/final

# Read the final database under the mode's constraints
read_db $out_dir/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report
set stage final
set mode $::env(MODE)
source flow/report_stage.tcl
