# Timing, clock and size report of a stage

# Report setup and hold at both corners
set report_file $out_dir/timing_${stage}_$mode.rpt
report_tns > $report_file
report_tns -min >> $report_file
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format end >> $report_file
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end >> $report_file
}
report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -group_path_count 2 -fields {fanout capacitance slew} >> $report_file
puts "report: $stage $mode setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps,\
 hold wns [format %.1f [sta::worst_slack -min]] ps, tns [format %.1f [sta::total_negative_slack -min]] ps"

# Report the clock trees
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $report_file
  report_clock_skew -corner $corner >> $report_file
  report_clock_skew -hold -corner $corner >> $report_file
}

# Report size, flavours and hold cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set clock_cells 0
set hold_cells_placed 0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_cells
  }
  if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
    incr hold_cells_placed
    set hold_area [expr {$hold_area + $area}]
  }
}
puts "report: $stage $mode cells $cells, cell area [format %.1f $cell_area] um2, utilization [format %.1f [expr {100 * $placed_area / $core_area}]]%,\
 SLVT [format %.1f [expr {100.0 * $slvt_cells / $cells}]]%, clock cells $clock_cells, spares $spare_cells,\
 hold cells $hold_cells_placed of [format %.1f [expr {100 * $hold_area / $cell_area}]]% of the cell area"
