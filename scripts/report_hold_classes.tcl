# Hold paths and hold buffers by class

set report_prefix "report hold classes"
source scripts/read_signoff_corner.tcl
set table_file $::env(REPORT_TABLE)

# Find the hold buffers
# Hold repair lists its buffers in hold_added_<step>.txt of each stage. Older layouts have no such lists,
# and then the buffers are known only by the name that the repair gives them.
set lists [lsort [glob -nocomplain $::env(BUILD_DIR)/*/hold_added_*.txt]]
set hold_buffers [dict create]
if {[llength $lists]} {
  foreach list_file $lists {
    set handle [open $list_file]
    foreach line [split [read $handle] "\n"] {
      set name [lindex [string trim $line] 0]
      if {$name ne "" && [string index $name 0] ne "#"} {
        dict set hold_buffers $name $list_file
      }
    }
    close $handle
  }
  puts "report hold classes: [dict size $hold_buffers] hold buffers from [llength $lists] lists of the repair"
  set source lists
} else {
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict set hold_buffers [$inst getName] name
    }
  }
  puts "report hold classes: no hold_added lists under $::env(BUILD_DIR), so the instances named hold<N>\
 ([dict size $hold_buffers]) are taken as hold buffers"
  set source names
}
if {![dict size $hold_buffers]} {
  puts "report hold classes: FAIL no hold buffers found"
  exit 1
}
dict for {name origin} $hold_buffers {
  if {[$block findInst $name] eq "NULL"} {
    puts "report hold classes: FAIL hold buffer $name of $origin is not in the layout"
    exit 1
  }
}

# Sum the standard-cell area, without taps, fill and decap
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Sort the registers by functional clock
# In shift mode both roots carry scan_clk, so the domain of a register is the clock mux above it.
set domain_of [dict create]
foreach {domain root} {clk_core u_clock_mux_core.u_mux/Y hclk u_clock_mux_ahb.u_mux/Y} {
  foreach pin [clock_sinks $root] {
    dict set domain_of [regsub {/[^/]+$} $pin {}] $domain
  }
}

# Classify a path by its start and end
proc path_class {start end} {
  global domain_of
  set start_cell [regsub {/[^/]+$} $start {}]
  set end_cell [regsub {/[^/]+$} $end {}]
  set end_pin [expr {$end eq $end_cell ? "" : [regsub {^.*/} $end {}]}]
  if {$end_pin eq "SI" || [string match scan_out* $end] || [string match scan_in* $start]} {
    return scan
  }
  if {[string match rst_* $start] || [string match u_reset_sync* $start_cell]} {
    return reset
  }
  if {[dict exists $domain_of $start_cell] && [dict exists $domain_of $end_cell]
      && [dict get $domain_of $start_cell] ne [dict get $domain_of $end_cell]} {
    return crossing
  }
  set macro [string match *.u_sram.u_macro $end_cell]
  if {($macro && [regexp {^(wd_in|we_in)} $end_pin])
      || [regexp {^u_ring\.(stage_|pair_wdata|bank_we)} $end_cell]
      || ([regexp {^u_ring\.(pair_addr|bank_ce)} $end_cell] && [regexp {^(u_ring\.stage_|u_ingest\.)} $start_cell])} {
    return ingest_write
  }
  if {$macro && [regexp {^(addr_in|ce_in)} $end_pin]} {
    return sram_address
  }
  return other
}

# Take the worst hold path of every endpoint
set worst [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  incr endpoints
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack $start $end 0]
  }
  dict set worst $class [lreplace [dict get $worst $class] 3 3 [expr {[lindex [dict get $worst $class] 3] + 1}]]
  if {$endpoints <= 10} {
    puts [format "report hold classes: worst %2d %7.1f ps %-12s %s -> %s" $endpoints $slack $class $start $end]
  }
}
if {!$endpoints} {
  puts "report hold classes: FAIL no hold path in mode $report_mode"
  exit 1
}
puts "report hold classes: $endpoints endpoints with a hold check in mode $report_mode"
dict for {class figures} $worst {
  lassign $figures slack start end count
  puts [format "report hold classes: class %-12s %6d endpoints, worst %7.1f ps %s -> %s" $class $count $slack $start $end]
}

# Attribute each hold buffer to the worst hold path through it
set table [open $table_file w]
puts $table "# mode $report_mode corner $report_corner source $source cell_area [format %.6f $cell_area]"
dict for {class figures} $worst {
  lassign $figures slack start end count
  puts $table [join [list class $class $count [format %.2f $slack] $start $end] \t]
}
set untimed 0
dict for {name origin} $hold_buffers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [timer_name $inst]/[[$iterm getMTerm] getName]
    }
  }
  set path [lindex [find_timing_paths -through [get_pins $output] -path_delay min] 0]
  if {$path eq ""} {
    incr untimed
    puts $table [join [list buffer [timer_name $inst] [$master getName] [format %.6f $area] untimed - - -] \t]
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [join [list buffer [timer_name $inst] [$master getName] [format %.6f $area] \
    [format %.2f [get_property $path slack]] [path_class $start $end] $start $end] \t]
}
close $table
puts "report hold classes: [dict size $hold_buffers] hold buffers, $untimed without a hold path in mode $report_mode"
puts "report hold classes: wrote $table_file"
puts "report hold classes: done"
