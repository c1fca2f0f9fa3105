# Clock groups in shift mode

set report_prefix "report shift spread"
source scripts/read_signoff_corner.tcl
if {$report_mode ne "shift"} {
  puts "report shift spread: FAIL mode $report_mode, where the groups share a clock only in shift"
  exit 1
}

# Collect the register sinks of each clock mux
# SRAM clock pins are left out, as sign-off leaves macros out of its means.
set groups {clk_core u_clock_mux_core.u_mux/Y hclk u_clock_mux_ahb.u_mux/Y}
set all_values {}
foreach {group root} $groups {
  set values {}
  foreach pin [clock_sinks $root] {
    if {![string match */clk $pin]} {
      lappend values [clock_arrival $pin]
    }
  }
  if {![llength $values]} {
    puts "report shift spread: FAIL no register under $root"
    exit 1
  }
  dict set mean $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "report shift spread: group %s %d registers, mean %.1f ps, earliest %.1f ps, latest %.1f ps" \
    $group [llength $values] [dict get $mean $group] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  lappend all_values {*}$values
}

# Compare the spread with the bar that sign-off sets on port registers
# Sign-off holds every register on a port path within 5% of the period of the mean arrival on ASAP7.
set all_mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
set farthest 0.0
foreach value $all_values {
  set farthest [expr {max($farthest, abs($value - $all_mean))}]
}
set bar [expr {0.05 * [get_property [get_clocks scan_clk] period]}]
set spread [expr {[dict get $mean clk_core] - [dict get $mean hclk]}]
puts [format "report shift spread: all %d registers, mean %.1f ps, farthest register %.1f ps from it" \
  [llength $all_values] $all_mean $farthest]
puts [format "report shift spread: spread %.1f ps (clk_core group less hclk group) against the port register bar of %.1f ps" \
  $spread $bar]
puts "report shift spread: done"
