# Final layout at one sign-off corner

# Check the inputs
# Each report names its own prefix, so that a missing input reads as that report's failure.
set report_mode $::env(REPORT_MODE)
set report_corner $::env(REPORT_CORNER)
set db_file $::env(REPORT_DB)
set spef_file $::env(SIGNOFF_RUN)/parasitics/$report_corner.spef
set sdc_file [expr {[info exists ::env(MODE_SDC_$report_mode)] ? $::env(MODE_SDC_$report_mode) : ""}]
puts "$report_prefix: corner $report_corner, mode $report_mode"
puts "$report_prefix: database $db_file"
puts "$report_prefix: parasitics $spef_file"
puts "$report_prefix: constraints $sdc_file"
foreach {what path} [list database $db_file parasitics $spef_file constraints $sdc_file] {
  if {![file isfile $path]} {
    puts "$report_prefix: FAIL no $what $path"
    exit 1
  }
}

# Read the corner's views alone
# With both corners loaded the timer mixes their clock latencies, so each session reads one corner, as sign-off does.
set corner_libs [dict create SS SLOW_LIBS FF FAST_LIBS]
if {![dict exists $corner_libs $report_corner]} {
  puts "$report_prefix: FAIL corner $report_corner is neither SS nor FF"
  exit 1
}
foreach lib [concat $::env([dict get $corner_libs $report_corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the layout, the mode and the parasitics
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
  puts "$report_prefix: FAIL the parasitics could not be read: $message"
  exit 1
}
set block [ord::get_db_block]

# Refuse parasitics of another layout
# Tie cells, unread ports and unused SRAM outputs drive no wire and stay unannotated, so only a share of 1% fails.
with_output_to_variable annotation {report_parasitic_annotation}
set net_count [llength [$block getNets]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.01 * $net_count} {
  puts "$report_prefix: FAIL the parasitics leave drivers unannotated"
  puts $annotation
  exit 1
}
puts "$report_prefix: $unannotated of $net_count nets unannotated"

# Name an instance as the timer does
# The database keeps the brackets of flattened names escaped, and the timer shows them bare.
proc timer_name {inst} {
  string map {\\[ [ \\] ]} [$inst getName]
}

# Map register instances to their clock pins
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pin_of [regsub {/[^/]+$} $name {}] $name
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set clock_pin_of [timer_name $inst] [timer_name $inst]/clk
  }
}

# Clock arrival midway between early and late, in ps, as sign-off takes it for its means
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Collect the sinks under a clock pin
# The walk passes buffers, inverters and clock gates, and stops at register and SRAM clock pins.
proc clock_sinks {root_pin} {
  global block clock_pin_of
  set root [$block findITerm $root_pin]
  set sinks {}
  set pending [list [$root getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [timer_name $inst]
      if {[dict exists $clock_pin_of $name] && [dict get $clock_pin_of $name] eq "$name/[[$iterm getMTerm] getName]"} {
        lappend sinks [dict get $clock_pin_of $name]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}
