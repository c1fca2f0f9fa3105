# Clock arrivals of a release at one corner

set report_prefix "report arrivals"
set table_file $::env(REPORT_TABLE)
file delete $table_file
source scripts/read_signoff_corner.tcl
if {$report_mode ne "func"} {
  puts "report arrivals: FAIL mode $report_mode, where the arrivals are taken in func"
  exit 1
}

# Collect the sinks of each clock
# The walk down the tree from each clock mux, which in func passes the functional clock, must find exactly the
# clock pins that the timer gives for that clock. The timer counts the SRAMs among its registers.
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_pins "[timer_name $inst]/clk" 1
  }
}
set roots {clk_core u_clock_mux_core.u_mux/Y hclk u_clock_mux_ahb.u_mux/Y}
set rows {}
foreach {clock root} $roots {
  set timed [lsort [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {get_full_name $pin}]]
  set walked [lsort -unique [clock_sinks $root]]
  set registers {}
  set srams {}
  foreach pin $walked {
    if {[dict exists $sram_pins $pin]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  puts "report arrivals: $clock has [llength $timed] clock pins in the timer,\
 [llength $registers] registers and [llength $srams] SRAMs under $root"
  if {$timed ne $walked} {
    puts "report arrivals: FAIL the clock pins under $root are not those that the timer gives $clock"
    exit 1
  }
  foreach {sinks pins} [list registers $registers srams $srams] {
    if {![llength $pins]} {
      continue
    }
    set values [lmap pin $pins {clock_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend rows [list $clock $sinks $report_corner [llength $values] $mean $low $high]
    puts [format "report arrivals: %s %s at %s, %d pins, mean %.2f ps, earliest %.2f ps, latest %.2f ps" \
      $clock $sinks $report_corner [llength $values] $mean $low $high]
  }
}

# Refuse a tree without SRAMs on clk_core
if {[llength [lsearch -all -index 1 $rows srams]] != 1} {
  puts "report arrivals: FAIL the SRAM clock pins were not found under clk_core alone"
  exit 1
}

# Write the table
set handle [open $table_file w]
puts $handle "# database $db_file"
puts $handle "# parasitics $spef_file"
puts $handle [join {clock sinks corner pins mean_ps min_ps max_ps} "\t"]
foreach row $rows {
  lassign $row clock sinks corner count mean low high
  puts $handle [join [list $clock $sinks $corner $count [format %.3f $mean] [format %.3f $low] [format %.3f $high]] "\t"]
}
close $handle
puts "report arrivals: table $table_file"
