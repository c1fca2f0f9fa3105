# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a net back through buffers and inverters to the register that drives it
proc source_register {net registers} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $registers [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Trace a net forward through buffers and inverters to the register data pins it reaches
proc sink_registers {net registers} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $registers [$inst getName]] && $pin eq "D"} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Find the scan flops of each clock domain
set registers {}
foreach domain {clk_core hclk} {
  foreach cell [all_registers -clock [get_clocks $domain] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $registers $name]} {
      error "scan stitch: $name is clocked by both domains"
    }
    dict set registers $name $domain
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $registers [$inst getName]]} {
    error "scan stitch: [$inst getName] is clocked by neither domain"
  }
}
puts "scan stitch: [dict size $registers] scan flops"

# Pair each synchronizer's first stage with the stage after it
# A chain must never end on a first stage, and its output must feed only the next stage, so the two stay together.
set first_stages {}
set second_stages {}
dict for {name domain} $registers {
  set inst [$block findInst $name]
  set source [source_register [[$inst findITerm D] getNet] $registers]
  if {$source eq "" || [dict get $registers $source] eq $domain} {
    continue
  }
  set sinks [sink_registers [[$inst findITerm QN] getNet] $registers]
  if {[llength $sinks] != 1 || [dict get $registers [lindex $sinks 0]] ne $domain} {
    error "scan stitch: synchronizer stage $name feeds [llength $sinks] registers"
  }
  dict set first_stages $name [lindex $sinks 0]
  dict set second_stages [lindex $sinks 0] $name
}
puts "scan stitch: [dict size $first_stages] synchronizers kept in order"

# Make units of one flop, or of a synchronizer's two stages, at their placed centre
proc unit_centre {block names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}
set units {clk_core {} hclk {}}
dict for {name domain} $registers {
  if {[dict exists $second_stages $name]} {
    continue
  }
  set members [list $name]
  if {[dict exists $first_stages $name]} {
    lappend members [dict get $first_stages $name]
  }
  dict lappend units $domain [concat [unit_centre $block $members] [list $members]]
}

# Order each domain in a serpentine over narrow bands and cut it into chains of equal length
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set chain_count [dict create clk_core $core_chains hclk $ahb_chains]
set chains {}
foreach domain {clk_core hclk} {
  set domain_units [dict get $units $domain]
  set band [expr {3.0 * sqrt($core_area / max(1, [llength $domain_units]))}]
  set keyed {}
  foreach unit $domain_units {
    lassign $unit x y
    set row [expr {int(($y - [$core yMin]) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2 2]
  }
  set flop_total 0
  foreach members $ordered {
    incr flop_total [llength $members]
  }
  set count [dict get $chain_count $domain]
  set placed 0
  set current {}
  set index 0
  foreach members $ordered {
    lappend current {*}$members
    incr placed [llength $members]
    if {$placed >= ($index + 1) * double($flop_total) / $count && $index < $count - 1} {
      lappend chains [list $domain $current]
      set current {}
      incr index
    }
  }
  lappend chains [list $domain $current]
}

# Join the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(BUILD_DIR)/place/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  lassign $chain domain flops

  # Feed the first flop from scan_in
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous_net
  }

  # Link each flop to the one before it
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "${name}_scan_out"]
      $output connect $previous_net
    }
  }

  # Replace the tie on scan_out by a buffer after the last flop
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan stitch: scan_out\[$chain_index\] drives [$inst getName]"
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  set last_box [[$block findInst [lindex $flops end]] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  puts $report "chain $chain_index $domain [llength $flops] [lindex $flops 0] [lindex $flops end]"
  incr chain_index
}
close $report
global_connect
puts "scan stitch: [llength $chains] chains, lengths [lmap chain $chains {llength [lindex $chain 1]}]"
