# Rate loops and worst endpoints at sign-off

set report_prefix "report signoff paths"
set placed_table $::env(PLACED_TABLE)
if {![file isfile $placed_table]} {
  puts "report signoff paths: FAIL no placed endpoint table $placed_table"
  exit 1
}
source scripts/read_signoff_corner.tcl
set failures 0

proc fail {message} {
  puts "report signoff paths: FAIL $message"
  incr ::failures
}

# Read the placed slack of every endpoint
# The table comes from make endpoint-slack on the placed database of the same flow.
set placed [dict create]
set handle [open $placed_table]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] endpoint slack
  dict set placed $endpoint $slack
}
close $handle
puts "report signoff paths: [dict size $placed] placed endpoints from $placed_table"

# Loops that set the rate: name, state registers
# Each loop is reported as its own cycle (from its registers back to them) and as the worst path into them.
set loops {
  grant_queue_head {u_queue.head* u_queue.count* u_queue.lag*}
  scan_pointer {u_search.scan_entry* u_search.scan_below* u_search.read_address* u_search.scan_macro* u_search.state*}
  resolution {u_retire.head_select* u_retire.gap_select* u_retire.slot_present* u_retire.retire_seq* u_retire.last_*}
  holdoff {u_retire.hold_active* u_retire.hold_remaining* u_retire.hold_index* u_retire.loss_pending*}
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {D}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc path_line {path} {
  format "%.1f ps %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach {name patterns} $loops {
  set cells [get_cells $patterns]
  if {![llength $cells]} {
    fail "loop $name names no register"
    continue
  }
  set ends [data_pins $cells]
  set cycle [lindex [find_timing_paths -from $cells -to $ends -path_delay max] 0]
  set into [lindex [find_timing_paths -to $ends -path_delay max] 0]
  if {![llength $cycle] || ![llength $into]} {
    fail "loop $name has no setup path"
    continue
  }
  puts "report signoff paths: loop $name [llength $cells] registers, cycle [path_line $cycle], into [path_line $into]"
}

# Report the extrema read address
# The address register stands beside the macros, so the path into the macro pins is the one that sets the rate.
set address_pins [get_pins -hierarchical u_xmem*/addr_in*]
set address [lindex [find_timing_paths -from [get_cells u_search.*] -to $address_pins -path_delay max] 0]
if {![llength $address]} {
  fail "no setup path from the search to the extrema address pins"
} else {
  puts "report signoff paths: loop extrema_read_address [llength $address_pins] macro pins, into [path_line $address]"
}

# Break down the worst endpoints
# A port's budget counts from the mean clock arrival, so a register clocked before the mean loses the difference.
# Delay on cells of the hold repair and on hold delay cells that other repairs took counts apart from the rest.
set hold_masters {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
set worst_count 10
set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
set shown 0
puts "report signoff paths: worst endpoints (slack, placed slack, start arrival, capture clock, hold cells, other delay cells, wires, in ps)"
foreach path $paths {
  if {$shown == $worst_count} {
    break
  }
  incr shown
  set endpoint [get_full_name [get_property $path endpoint]]
  set placed_slack [expr {[dict exists $placed $endpoint] ? [dict get $placed $endpoint] : "none"}]
  # Take the launch at the start register's clock pin, or at an input port as the timer gives it
  # A port's arrival is the reference register's clock, the budget and the driving cell's delay.
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    set launch [get_property [lindex [get_property $path points] 0] arrival]
  } else {
    set start_inst [get_full_name [$start instance]]
    if {![dict exists $clock_pin_of $start_inst]} {
      fail "start register $start_inst has no clock pin"
      continue
    }
    set launch [get_property [get_pins [dict get $clock_pin_of $start_inst]] arrival_max_rise]
  }
  set capture [expr {([$path target_clk_arrival] - [$path target_clk_time]) * 1e12}]
  set hold_delay 0.0
  set delay_cells 0.0
  set wires 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wires [expr {$wires + $step}]
      } elseif {![$pin is_top_level_port]} {
        set inst [$pin instance]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        set is_hold_cell 0
        foreach pattern $hold_masters {
          if {[string match $pattern $master]} {
            set is_hold_cell 1
          }
        }
        if {$is_hold_cell && [string match hold* [get_full_name $inst]]} {
          set hold_delay [expr {$hold_delay + $step}]
        } elseif {$is_hold_cell} {
          set delay_cells [expr {$delay_cells + $step}]
        }
      }
    }
    set previous $arrival
  }
  puts [format "report signoff paths: worst %2d %6.1f placed %6s start %6.1f capture %6.1f hold cells %5.1f delay cells %5.1f wires %5.1f %s -> %s" \
    $shown [get_property $path slack] $placed_slack $launch $capture $hold_delay $delay_cells $wires \
    [get_full_name [get_property $path startpoint]] $endpoint]
}
if {$shown < $worst_count} {
  fail "only $shown endpoints have a setup path"
}

# Compare every endpoint with its placed slack, by unit
set units {
  retirement u_retire. queue u_queue. search u_search. ingest u_ingest. arbiter u_arbiter. ring u_ring.
  engines g_engine\[ extrema_memory u_xmem. event_port ts_
}
set moved [dict create]
set matched 0
dict for {endpoint placed_slack} $placed {
  set pins [expr {[string first / $endpoint] >= 0 ? [get_pins -quiet $endpoint] : [get_ports -quiet $endpoint]}]
  if {![llength $pins]} {
    continue
  }
  set slack [get_property $pins slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    continue
  }
  incr matched
  set unit other
  foreach {label prefix} $units {
    if {[string first $prefix $endpoint] == 0} {
      set unit $label
      break
    }
  }
  dict lappend moved $unit [list [expr {$slack - $placed_slack}] $slack $placed_slack]
}
puts "report signoff paths: $matched of [dict size $placed] placed endpoints found at sign-off"
if {$matched < 0.95 * [dict size $placed]} {
  fail "fewer than 95% of the placed endpoints were found at sign-off"
}
foreach unit [lsort [dict keys $moved]] {
  set rows [dict get $moved $unit]
  set shifts [lsort -real [lmap row $rows {lindex $row 0}]]
  set worst_signoff [lindex [lsort -real [lmap row $rows {lindex $row 1}]] 0]
  set worst_placed [lindex [lsort -real [lmap row $rows {lindex $row 2}]] 0]
  set median [lindex $shifts [expr {[llength $shifts] / 2}]]
  puts [format "report signoff paths: unit %-15s %5d endpoints, worst placed %6.1f, worst at sign-off %6.1f, median move %+6.1f, largest loss %+6.1f" \
    $unit [llength $rows] $worst_placed $worst_signoff $median [lindex $shifts 0]]
}

if {$failures} {
  puts "report signoff paths: FAIL $failures problems"
  exit 1
}
puts "report signoff paths: done"
