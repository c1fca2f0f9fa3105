# Static IR drop of the placed grid

source flow/settings.tcl
source flow/read_design.tcl
set out_dir $::env(BUILD_DIR)/place

# Read the placed design with its estimated wires
read_db $out_dir/placed.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Give each SRAM the power of the grade, since their views carry none
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $ir_macro_power_mw $master] * 1e-3}]
    incr macros
  }
}
puts "ir placed: $macros SRAMs at [dict values $ir_macro_power_mw] mW by size"

# Report the cells' power at the input activity of the setting
set_power_activity -input -activity $ir_activity
report_power > $out_dir/ir_power.rpt
puts "ir placed: activity $ir_activity, [string trim [lindex [split [exec grep {^Total} $out_dir/ir_power.rpt] \n] 0]]"

# Solve both rails fed at the block's supply pins, and take the worst pin voltage of each
set worst {}
foreach {net volts} [list VDD $ir_supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -fed_at_ports -voltage_file $out_dir/ir_$net.csv
  set file [open $out_dir/ir_$net.csv]
  set drop ""
  set pins 0
  foreach line [lrange [split [read $file] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 3} {
      continue
    }
    set value [expr {abs([lindex $fields end] - $volts)}]
    if {$drop eq "" || $value > $drop} {
      set drop $value
    }
    incr pins
  }
  close $file
  if {$drop eq "" || $pins == 0} {
    puts "ir placed: FAIL no pin voltage of $net in $out_dir/ir_$net.csv"
    exit 1
  }
  set share [expr {100.0 * $drop / $ir_supply_volts}]
  puts [format "ir placed: %s worst drop %.2f mV over %d pins, %.2f%% of %.2f V, limit %.1f%%" \
    $net [expr {$drop * 1e3}] $pins $share $ir_supply_volts $ir_limit_pct]
  lappend worst $share
}
if {[tcl::mathfunc::max {*}$worst] > $ir_limit_pct} {
  puts "ir placed: FAIL"
  exit 1
}
puts "ir placed: PASS"
