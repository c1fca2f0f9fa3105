# Synthesis of drava_trg

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first for the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Bar cells without a scan twin and the platform's congested sizes
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers one to one with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read the RTL
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Build and write
synthesize -stages $out_dir/stages
write_netlist $out_dir/$::env(TOP).v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_delay max -group_path_count 5 > $out_dir/timing.rpt
puts "synthesis: netlist in $out_dir/$::env(TOP).v"
