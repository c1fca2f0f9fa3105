# Timing and size report of one mode

# Read the placed design under the mode's constraints, unless it is loaded
if {![info exists mode]} {
  source flow/settings.tcl
  source flow/read_design.tcl
  set mode $::env(MODE)
  set out_dir $::env(BUILD_DIR)/place
  read_db [expr {[info exists ::env(MODE_DB)] ? $::env(MODE_DB) : "$out_dir/placed.odb"}]
  read_sdc $::env(MODE_SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}
set report_file [expr {[info exists ::env(MODE_DB)] ? "$out_dir/timing_global_$mode.rpt" : "$out_dir/timing_$mode.rpt"}]

# Report setup at the slow corner
check_setup -verbose
report_tns > $report_file
report_wns >> $report_file
report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
puts "report: $mode wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"

# Report size and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts "report: $mode cells $cells, utilization [format %.1f [expr {100 * $placed_area / $core_area}]]%, SLVT [format %.1f [expr {100.0 * $slvt_cells / $cells}]]%"
