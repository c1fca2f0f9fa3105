# Extracted timing of the ECO layout in one mode

source flow/settings.tcl
source flow/read_corners.tcl
set out_dir $::env(ECO_DIR)
set mode $::env(MODE)

# Read the ECO database under the mode's constraints
read_db $out_dir/$::env(TOP).odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the whole layout
set stage eco
source flow/report_stage.tcl

# Report the paths through each new and edited net
set channel [open $out_dir/nets.txt]
set route_nets [split [string trim [read $channel]] \n]
close $channel
set channel [open $out_dir/moves.txt]
foreach line [split [string trim [read $channel]] \n] {
  set net_name [lindex $line 1]
  if {$net_name ni $route_nets} {
    lappend route_nets $net_name
  }
}
close $channel
set report_file $out_dir/timing_eco_nets_$mode.rpt
report_checks -through [get_nets $route_nets] -path_delay max -group_path_count 20 -format end > $report_file
report_checks -through [get_nets $route_nets] -path_delay min -group_path_count 20 -format end >> $report_file
foreach name $route_nets {
  set paths_max [find_timing_paths -through [get_nets $name] -path_delay max]
  set paths_min [find_timing_paths -through [get_nets $name] -path_delay min]
  if {[llength $paths_max] == 0} {
    puts "report: eco $mode $name on no timed path"
    continue
  }
  puts "report: eco $mode $name setup slack [format %.1f [get_property [lindex $paths_max 0] slack]] ps,\
 hold slack [format %.1f [get_property [lindex $paths_min 0] slack]] ps"
}
