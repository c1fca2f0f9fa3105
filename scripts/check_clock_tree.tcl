# Clock insertion, skew and offsets of clk_core

source flow/settings.tcl
source flow/read_design.tcl
set failures 0

proc fail {message} {
  puts "check clock tree: FAIL $message"
  incr ::failures
}

# Read the layout and the functional constraints
set db_file $::env(CLOCK_DB)
puts "check clock tree: reading $db_file"
if {![file exists $db_file]} {
  puts "check clock tree: FAIL no database $db_file"
  exit 1
}
read_db $db_file
if {![info exists ::env(MODE_SDC_func)] || ![file isfile $::env(MODE_SDC_func)]} {
  puts "check clock tree: FAIL no functional constraints in MODE_SDC_func"
  exit 1
}
puts "check clock tree: constraints $::env(MODE_SDC_func)"
read_sdc $::env(MODE_SDC_func)
set_propagated_clock [all_clocks]

# Restore the platform's wire values, which read_db replaced with those of the database
# A database written by a session that read only the LEFs, as the ECO finish does, holds no via resistance,
# and the extraction then takes every via as a short (10.7 ps less insertion at the latest sink).
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Take parasitics from the SPEF, else extract them from the routed wires
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef_file ne "" && [file exists $spef_file]} {
  puts "check clock tree: parasitics from $spef_file"
  read_spef $spef_file
} elseif {[$clock_net getWire] ne "NULL"} {
  puts "check clock tree: parasitics extracted from the routed wires"

  # Check the via resistance up to the top signal layer
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
  set via_values {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getLowerLayer] eq "NULL" || [$layer getUpperLayer] eq "NULL"} {
      continue
    }
    set level [[$layer getUpperLayer] getRoutingLevel]
    if {[[$layer getLowerLayer] getType] ne "ROUTING" || $level < 2 || $level > $top_level} {
      continue
    }
    set resistance [$layer getResistance]
    lappend via_values "[$layer getName] [format %.1f $resistance]"
    if {$resistance <= 0.0} {
      fail "via layer [$layer getName] has no resistance, so the extraction would take its vias as shorts"
    }
  }
  puts "check clock tree: via resistance in ohm, [join $via_values {, }]"

  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  # An unrouted layout can only show that the script runs, since its tree, if any, has no wires yet.
  puts "check clock tree: no routed wires, parasitics estimated from placement"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

# Collect the sinks: register clock pins and SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  dict set sinks [get_full_name $pin] register
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sinks [get_full_name [get_pins "[$inst getName]/clk"]] sram
  }
}
puts "check clock tree: [dict size $sinks] sinks of clk_core"

# Read the offset table: instance pattern, offset in ps, then the paths it serves
set offsets {}
set offset_file [expr {[info exists ::env(CLOCK_OFFSETS)] ? $::env(CLOCK_OFFSETS) : ""}]
if {$offset_file ne "" && [file exists $offset_file]} {
  set handle [open $offset_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line pattern offset
    if {![string is double -strict $offset]} {
      fail "offset table line '$line' has no offset in ps"
      continue
    }
    lappend offsets $pattern $offset
  }
  close $handle
  puts "check clock tree: [expr {[llength $offsets] / 2}] scheduled offsets from $offset_file"
} else {
  puts "check clock tree: no offset table, every sink is held to the plain skew"
}

# Sort the sinks into the ring group and the register tree
# The ring group is every SRAM clock pin and the pair registers beside the banks.
set ring_patterns {u_ring.pair_wdata* u_ring.pair_addr* u_ring.bank_ce* u_ring.bank_we*}
set arrival [dict create]
set group [dict create]
set scheduled [dict create]
dict for {name kind} $sinks {
  set instance [regsub {/[^/]+$} $name {}]
  dict set arrival $name [get_property [get_pins $name] arrival_max_rise]
  set sink_group tree
  if {$kind eq "sram"} {
    set sink_group ring
  }
  foreach pattern $ring_patterns {
    if {[string match $pattern $instance]} {
      set sink_group ring
    }
  }
  dict set group $name $sink_group
  foreach {pattern offset} $offsets {
    if {[string match $pattern $instance]} {
      if {[dict exists $scheduled $name]} {
        fail "$name matches two offsets"
      }
      dict set scheduled $name $offset
    }
  }
}

# Report insertion at SS, late derate, offsets included
set latest ""
set earliest ""
dict for {name value} $arrival {
  if {$latest eq "" || $value > [dict get $arrival $latest]} {
    set latest $name
  }
  if {$earliest eq "" || $value < [dict get $arrival $earliest]} {
    set earliest $name
  }
}
set insertion [dict get $arrival $latest]
puts [format "check clock tree: clock_insertion_ps %.1f at %s (limit 350, target 300)" $insertion $latest]
puts [format "check clock tree: earliest sink %.1f ps at %s" [dict get $arrival $earliest] $earliest]
if {$insertion > 350.0} {
  fail [format "insertion %.1f ps is over 350 ps" $insertion]
}

# Check each offset against its realization
# The realized offset is its sinks' mean arrival less the mean arrival of the sinks that have none.
set plain_sum 0.0
set plain_count 0
dict for {name value} $arrival {
  if {![dict exists $scheduled $name]} {
    set plain_sum [expr {$plain_sum + $value}]
    incr plain_count
  }
}
set plain_mean [expr {$plain_count ? $plain_sum / $plain_count : 0.0}]
foreach {pattern offset} $offsets {
  set sum 0.0
  set count 0
  dict for {name value} $scheduled {
    if {[string match $pattern [regsub {/[^/]+$} $name {}]]} {
      set sum [expr {$sum + [dict get $arrival $name]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "offset $pattern matches no sink"
    continue
  }
  set realized [expr {$sum / $count - $plain_mean}]
  puts [format "check clock tree: offset %s scheduled %.1f ps, realized %.1f ps on %d sinks" $pattern $offset $realized $count]
  if {abs($offset) > 100.0} {
    fail [format "offset %s of %.1f ps is outside +/-100 ps" $pattern $offset]
  }
  if {abs($realized - $offset) > 20.0} {
    fail [format "offset %s realized %.1f ps against %.1f ps scheduled, more than 20 ps apart" $pattern $realized $offset]
  }
}

# Report skew with the offsets taken out, in each group and over all sinks
set stats [dict create]
dict for {name value} $arrival {
  set adjusted [expr {$value - ([dict exists $scheduled $name] ? [dict get $scheduled $name] : 0.0)}]
  foreach key [list [dict get $group $name] all] {
    if {![dict exists $stats $key]} {
      dict set stats $key [list $adjusted $name $adjusted $name 0.0 0]
    }
    lassign [dict get $stats $key] low low_name high high_name sum count
    if {$adjusted < $low} {
      set low $adjusted
      set low_name $name
    }
    if {$adjusted > $high} {
      set high $adjusted
      set high_name $name
    }
    dict set stats $key [list $low $low_name $high $high_name [expr {$sum + $adjusted}] [expr {$count + 1}]]
  }
}
set means [dict create]
foreach key {ring tree all} {
  if {![dict exists $stats $key]} {
    fail "no sinks in group $key"
    continue
  }
  lassign [dict get $stats $key] low low_name high high_name sum count
  dict set means $key [expr {$sum / $count}]
  set spread [expr {$high - $low}]
  set verdict [expr {$spread <= 45.0 ? "within target" : "above target"}]
  set label [dict get {ring "ring group" tree "register tree" all "all sinks"} $key]
  puts [format "check clock tree: %s %d sinks, skew %.1f ps (%s, earliest %s, latest %s)" \
    $label $count $spread $verdict $low_name $high_name]
}
set between [expr {abs([dict get $means ring] - [dict get $means tree])}]
puts [format "check clock tree: ring group against register tree, means %.1f ps apart (%s)" $between \
  [expr {$between <= 45.0 ? "within target" : "above target"}]]
lassign [dict get $stats all] low low_name high high_name
set skew [expr {$high - $low}]
puts [format "check clock tree: clock_skew_ps %.1f (limit 80, target 45)" $skew]
if {$skew > 80.0} {
  fail [format "skew %.1f ps is over 80 ps" $skew]
}

if {$failures} {
  puts "check clock tree: FAIL, $failures misses"
  exit 1
}
puts "check clock tree: PASS"
