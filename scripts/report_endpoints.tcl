# Setup slack of every register and output endpoint

source flow/settings.tcl
source flow/read_design.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Write one line per endpoint
# Clock pins and the scan inputs are left out, since the shift mode times the chains.
set table $::env(REPORT_TABLE)
set out [open $table w]
puts $out "endpoint\tslack_ps"
set count 0
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] [get_ports -filter "direction == output"]] {
  if {[lsearch -exact {CLK clk SI SE} [get_property $pin lib_pin_name]] >= 0} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    continue
  }
  puts $out "[get_full_name $pin]\t[format %.1f $slack]"
  incr count
}
close $out
puts "report endpoints: $count endpoints written to $table"

# Report the loops that set the rate
foreach {name from to} {
  grant_queue_head {u_queue.head*} {u_queue.head*}
  scan_pointer {u_search.*} {u_search.*}
  resolution {u_retire.*} {u_retire.*}
  holdoff {u_retire.hold_*} {u_retire.hold_*}
} {
  puts "report endpoints: loop $name"
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -format end
}
puts "report endpoints: extrema read address"
report_checks -path_delay max -to [get_pins -hierarchical u_xmem*/addr_in*] -format end
puts "report endpoints: done"
