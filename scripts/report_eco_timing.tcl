# Endpoint slack of one layout, mode and corner

set report_prefix "report eco timing"
source scripts/read_signoff_corner.tcl
set table_file $::env(REPORT_TABLE)
set check [expr {$report_corner eq "FF" ? "min" : "max"}]

# Write the worst path of every endpoint
set table [open $table_file w]
set endpoints 0
foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $table [join [list $end [format %.2f [get_property $path slack]] $start] \t]
  incr endpoints
}
close $table
if {!$endpoints} {
  puts "$report_prefix: FAIL no endpoint with a [expr {$check eq "max" ? "setup" : "hold"}] check"
  exit 1
}
puts "$report_prefix: $endpoints endpoints written to $table_file"

# List the endpoints behind the rerouted nets
# Their paths change with the patch, so the comparison holds only the other endpoints to the old slack.
set touched [open $table_file.touched w]
set channel [open $::env(ECO_NETS)]
set rerouted [split [string trim [read $channel]] \n]
close $channel
set touched_count 0
foreach name $rerouted {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    continue
  }
  foreach path [find_timing_paths -path_delay $check -through $net -group_path_count 1000000 -endpoint_path_count 1] {
    puts $touched [join [list [get_full_name [get_property $path endpoint]] $name] \t]
    incr touched_count
  }
}
close $touched
puts "$report_prefix: $touched_count endpoints behind [llength $rerouted] rerouted nets written to $table_file.touched"

# Show the worst path through each patch net
set patch_nets [get_nets -quiet rev_*]
if {![llength $patch_nets]} {
  puts "$report_prefix: no patch nets in this layout"
  exit 0
}
set names {}
foreach net $patch_nets {
  lappend names [get_full_name $net]
}
foreach net [lsort $names] {
  set paths [find_timing_paths -path_delay $check -through [get_nets $net]]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "$report_prefix: through %-14s %8.1f ps %s -> %s" $net [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts "$report_prefix: through $net no timed path"
  }
}
