# Scan chain links and hold endpoints

set report_mode $::env(REPORT_MODE)
set report_corner $::env(REPORT_CORNER)
set db_file $::env(REPORT_DB)
set wires $::env(REPORT_WIRES)
set chain_file $::env(SCAN_CHAINS)
set link_table $::env(LINK_TABLE)
set endpoint_table $::env(ENDPOINT_TABLE)
set sdc_file [expr {[info exists ::env(MODE_SDC_$report_mode)] ? $::env(MODE_SDC_$report_mode) : ""}]
puts "report chain links: corner $report_corner, mode $report_mode, wires $wires"
puts "report chain links: database $db_file"

# Check the inputs
set inputs [list database $db_file chains $chain_file constraints $sdc_file]
if {$wires eq "spef"} {
  lappend inputs parasitics $::env(REPORT_SPEF)
} elseif {$wires ni {estimate global extract}} {
  puts "report chain links: FAIL wires $wires is none of estimate, global, extract, spef"
  exit 1
}
foreach {what path} $inputs {
  if {![file isfile $path]} {
    puts "report chain links: FAIL no $what $path"
    exit 1
  }
}

# Read one corner's views
# With both corners loaded the timer mixes their clock latencies, so each session reads one corner.
set corner_libs [dict create SS SLOW_LIBS FF FAST_LIBS]
if {![dict exists $corner_libs $report_corner]} {
  puts "report chain links: FAIL corner $report_corner is neither SS nor FF"
  exit 1
}
foreach lib [concat $::env([dict get $corner_libs $report_corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the layout and the mode
source flow/settings.tcl
read_db $db_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the wires as the stage named does
# Estimates use the clock-tree stage's M5 clock wires; extraction uses the platform's rules as the routed repair does.
switch $wires {
  estimate {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  global {
    # Take the detailed wires off in this session, since the global router leaves routed nets as they are.
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set_wire_rc -clock -layer $clock_wire_layer
    global_route
    estimate_parasitics -global_routing
  }
  extract {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef_copy [file rootname $link_table].spef
    write_spef $spef_copy
    read_spef $spef_copy
    file delete $spef_copy
  }
  spef {
    if {[catch {read_spef $::env(REPORT_SPEF)} message]} {
      puts "report chain links: FAIL the parasitics could not be read: $message"
      exit 1
    }
    # Refuse parasitics of another layout, allowing the ties and unused outputs that drive no wire
    with_output_to_variable annotation {report_parasitic_annotation}
    set net_count [llength [$block getNets]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.01 * $net_count} {
      puts "report chain links: FAIL the parasitics leave drivers unannotated"
      puts $annotation
      exit 1
    }
    puts "report chain links: $unannotated of $net_count nets unannotated"
  }
}
puts "report chain links: wires timed ($wires)"

# Name an instance as the timer does
# The database keeps the brackets of flattened names escaped, and the timer shows them bare.
proc timer_name {inst} {
  string map {\\[ [ \\] ]} [$inst getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a scan output forward to the next scan input
# The walk passes buffers, delay cells and inverters, and returns the SI pin with the cells on the way to it.
proc next_scan_input {net} {
  set parent [dict create [$net getName] {}]
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $iterm [dict get $parent [$net getName]]]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL" && ![dict exists $parent [$next getName]]} {
          dict set parent [$next getName] [concat [dict get $parent [$net getName]] [list $inst]]
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Follow a clock pin up its tree
# The walk passes buffers, inverters and clock gates, and stops at the clock mux or a port.
proc clock_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

proc driver_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return "[timer_name [$driver getInst]]/[[$driver getMTerm] getName]"
}

proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Trace every chain from its first flop
set links {}
set handle [open $chain_file]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $chain_lines {
  # Split on blanks alone, since the names keep their escaped brackets
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6 || [lindex $fields 0] ne "chain" || ![string is integer [lindex $fields 3]]} {
    puts "report chain links: FAIL unparsed chain line: $line"
    exit 1
  }
  lassign $fields - chain domain length first last
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    puts "report chain links: FAIL chain $chain starts on $first, which is not in the layout"
    exit 1
  }
  set count 1
  while 1 {
    set found [next_scan_input [[$inst findITerm QN] getNet]]
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      puts "report chain links: FAIL [timer_name $inst] feeds [llength $found] scan inputs"
      exit 1
    }
    lassign [lindex $found 0] si_iterm cells
    set next [$si_iterm getInst]
    lappend links [list $chain $inst $next $cells]
    set inst $next
    incr count
    if {$count > $length} {
      break
    }
  }
  if {$count != $length || [$inst getName] ne $last} {
    puts "report chain links: FAIL chain $chain traced to [timer_name $inst] after $count flops, listed $length ending on $last"
    exit 1
  }
}
puts "report chain links: [llength $chain_lines] chains, [llength $links] links traced through SI pins"

# Take the worst hold path into every endpoint
set worst [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  dict set worst [get_full_name [get_property $path endpoint]] $path
}
puts "report chain links: [dict size $worst] endpoints with a hold check"
set handle [open $endpoint_table w]
puts $handle "# mode $report_mode corner $report_corner wires $wires database $db_file"
dict for {end path} $worst {
  puts $handle [join [list $end [get_full_name [get_property $path startpoint]] [format %.3f [get_property $path slack]]] \t]
}
close $handle
puts "report chain links: wrote $endpoint_table"

# Measure every link
set handle [open $link_table w]
puts $handle "# mode $report_mode corner $report_corner wires $wires database $db_file"
puts $handle [join {chain launch capture launch_leaf capture_leaf node node_driver launch_level capture_level\
  launch_early launch_late capture_early capture_late node_mid skew crpr ocv_timer ocv_own slack startpoint cells} \t]
set unchecked 0
set other_start 0
foreach link $links {
  lassign $link chain launch capture cells
  set launch_clock [timer_name $launch]/CLK
  set capture_pin [timer_name $capture]/SI

  # Find where the two clock paths part
  set launch_nets [clock_nets [$launch findITerm CLK]]
  set capture_nets [clock_nets [$capture findITerm CLK]]
  set capture_names [lmap net $capture_nets {$net getName}]
  set launch_level -1
  set capture_level -1
  foreach net $launch_nets {
    incr launch_level
    set capture_level [lsearch -exact $capture_names [$net getName]]
    if {$capture_level >= 0} {
      set node $net
      break
    }
  }
  if {$capture_level < 0} {
    puts "report chain links: FAIL the clocks of [timer_name $launch] and [timer_name $capture] share no net"
    exit 1
  }

  # Clock arrivals at both flops and at the node, with the derates
  lassign [arrivals $launch_clock] launch_early launch_late
  lassign [arrivals [timer_name $capture]/CLK] capture_early capture_late
  lassign [arrivals [driver_pin $node]] node_early node_late
  set node_mid [expr {($node_early + $node_late) / 2.0}]
  set launch_mid [expr {($launch_early + $launch_late) / 2.0}]
  set capture_mid [expr {($capture_early + $capture_late) / 2.0}]
  set ocv_own [expr {0.05 * (($launch_mid - $node_mid) + ($capture_mid - $node_mid))}]

  # Take the hold path from the launch flop
  # The worst path into SI is the link's own, unless the scan input has a second source.
  # The timer applies its reconvergence credit as a negative term of the hold requirement.
  set slack NA
  set crpr NA
  set ocv_timer NA
  set skew [expr {$capture_late - $launch_early}]
  set start -
  set path ""
  if {[dict exists $worst $capture_pin]} {
    set path [dict get $worst $capture_pin]
    set start [get_full_name [get_property $path startpoint]]
    if {[regsub {/[^/]+$} $start {}] ne [timer_name $launch]} {
      incr other_start
      set path [lindex [find_timing_paths -path_delay min -from [get_pins $launch_clock] -to [get_pins $capture_pin]] 0]
    }
  } else {
    incr unchecked
  }
  if {$path ne ""} {
    set slack [get_property $path slack]
    set crpr [expr {abs([$path check_crpr]) * 1e12}]
    set skew [expr {$capture_late - $launch_early - $crpr}]
    set ocv_timer [expr {($launch_mid - $launch_early) + ($capture_late - $capture_mid) - $crpr}]
  }

  set cell_names [lmap cell $cells {format %s:%s [timer_name $cell] [[$cell getMaster] getName]}]
  set row [list $chain [timer_name $launch] [timer_name $capture] \
    [[lindex $launch_nets 0] getName] [[lindex $capture_nets 0] getName] [$node getName] [driver_pin $node] \
    $launch_level $capture_level]
  foreach value [list $launch_early $launch_late $capture_early $capture_late $node_mid $skew $crpr $ocv_timer $ocv_own $slack] {
    lappend row [expr {$value eq "NA" ? "NA" : [format %.3f $value]}]
  }
  lappend row $start [expr {[llength $cell_names] ? [join $cell_names ,] : "-"}]
  puts $handle [join $row \t]
}
close $handle
puts "report chain links: [llength $links] links, $unchecked without a hold check at SI, $other_start whose worst SI path starts elsewhere"
puts "report chain links: wrote $link_table"
puts "report chain links: done"
