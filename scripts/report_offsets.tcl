# Path classes and SRAM clock arrivals for the offset table

set report_prefix "report offsets"
source scripts/read_signoff_corner.tcl
set failures 0

proc fail {message} {
  puts "report offsets: FAIL $message"
  incr ::failures
}

# Report the whole block
set setup_worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set hold_worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
puts [format "report offsets: block setup %.1f ps, hold %.1f ps" \
  [get_property $setup_worst slack] [get_property $hold_worst slack]]

# Path classes: group, name, launch instances, capture pins
# The grant is registered ahead of the pair address registers, so the arbiter's cycle is split in four.
# Group d, the extrema memory, stands beside the three ring classes for comparison.
set classes {
  a grant_loop {u_queue.head* u_queue.count*} {u_queue.head*/D u_queue.count*/D u_queue.lag*/D}
  a grant_register {u_queue.head* u_queue.count*} {u_arbiter.gnt_*/D}
  a pair_address {u_arbiter.gnt_*} {u_ring.pair_addr*/D u_ring.bank_ce*/D}
  a bank_address {u_ring.pair_addr* u_ring.bank_ce*} {u_ring.g_bank*/addr_in* u_ring.g_bank*/ce_in}
  b bank_read {u_ring.g_bank*} {g_engine*.u_engine.in_samples*/D}
  c ingest_stage {u_ingest.*} {u_ring.stage_*/D}
  c stage_pair {u_ring.stage_*} {u_ring.pair_wdata*/D u_ring.pair_addr*/D u_ring.bank_we*/D u_ring.bank_ce*/D}
  c bank_write {u_ring.pair_wdata* u_ring.bank_we*} {u_ring.g_bank*/wd_in* u_ring.g_bank*/we_in}
  d extrema_read {u_xmem.g_macro*} {u_search.*/D}
  d extrema_address {u_search.*} {u_xmem.g_macro*/addr_in* u_xmem.g_macro*/ce_in}
  d extrema_write {u_ingest.*} {u_xmem.g_macro*/*_in*}
}

# Report the worst setup and hold path of each class
foreach {group name launch capture} $classes {
  set from [get_cells $launch]
  set to [get_pins $capture]
  if {![llength $from] || ![llength $to]} {
    fail "class $name names no instance or pin"
    continue
  }
  set line [format "report offsets: class %s %s" $group $name]
  foreach side {max min} label {setup hold} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay $side] 0]
    if {![llength $path]} {
      fail "class $name has no $label path"
      set line "$line $label none"
      continue
    }
    append line [format " %s %.1f ps %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$label eq "setup"} {
      append line ","
    }
  }
  puts $line
}

# Trace the registers on each side of a macro
# The walk passes combinational cells and stops at register and macro pins, in the given direction.
proc registers_beside {inst direction} {
  global clock_pin_of
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set wanted [expr {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted} {
        continue
      }
      set cell [$iterm getInst]
      set name [timer_name $cell]
      if {[dict exists $clock_pin_of $name]} {
        dict set found $name 1
        continue
      }
      foreach next [$cell getITerms] {
        set onward [expr {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Summarize the clock arrivals of a set of registers
proc arrival_summary {names} {
  global clock_pin_of
  set values [lmap name $names { clock_arrival [dict get $clock_pin_of $name] }]
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Report each SRAM clock pin against its pair registers and the registers that take its read data
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr sram_count
  set name [timer_name $inst]
  set clock [clock_arrival $name/clk]
  lassign [arrival_summary [registers_beside $inst in]] pair_count pair_mean pair_min pair_max
  lassign [arrival_summary [registers_beside $inst out]] read_count read_mean read_min read_max
  if {!$pair_count || !$read_count} {
    fail "$name has no register on one side"
    continue
  }
  puts [format "report offsets: sram %s clock %.1f ps, pair %d registers mean %.1f ps (%.1f to %.1f),\
 read %d registers mean %.1f ps (%.1f to %.1f), clock less pair %.1f ps, clock less read %.1f ps" \
    $name $clock $pair_count $pair_mean $pair_min $pair_max $read_count $read_mean $read_min $read_max \
    [expr {$clock - $pair_mean}] [expr {$clock - $read_mean}]]
}
if {$sram_count != 10} {
  fail "$sram_count SRAMs found, where the floorplan has ten"
}

if {$failures} {
  puts "report offsets: FAIL, $failures misses"
  exit 1
}
puts "report offsets: done"
