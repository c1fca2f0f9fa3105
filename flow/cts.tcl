# Clock tree and functional repair

source flow/settings.tcl
source flow/read_corners.tcl
source flow/hold_record.tcl
set out_dir $::env(BUILD_DIR)/cts
file mkdir $out_dir

# Read the placement
read_db $::env(BUILD_DIR)/place/placed.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Detach the SRAM clock pins
# Left on the net, the macros get a tree of their own that is clocked well apart from their pair registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    dict set srams [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "cts: [dict size $srams] SRAM clock pins detached"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[list $::env(CTS_SKEW_OPTION) $clock_skew_limit] {*}$::env(CTS_CLONE_OPTION)
puts "cts: trees built"

# Find the leaf nets of a tree
# A leaf net drives flop clock pins. The walk passes buffers and inverters, and stops at clock gates.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a leaf buffer of its own
# Two SRAM clock pins (about 25 fF each) on one register leaf slowed its edges past the clock slew limit.
# The buffer is fed by the net above the nearest register leaf, so the SRAM stays at the leaf level.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {name root_name} $srams {
  set inst [$block findInst $name]
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Find the nearest leaf driver
  set leaf_driver ""
  set best_distance 1e30
  foreach net [leaf_nets [$block findNet $root_name]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set leaf_driver [$iterm getInst]
          set best_distance $distance
        }
      }
    }
  }
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }

  # Place the buffer outside the macro, level with its clock pin
  set box [$inst getBBox]
  set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  # Connect it between the feed and the SRAM
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  puts "cts: $name on clkbuf_sram_$index, fed by [$feed getName] beside [$leaf_driver getName]"
  incr index
}

# Balance the two groups on scan_clk
# In shift mode both trees run on scan_clk, and the hclk tree is the shorter one. Delay cells ahead of the hclk
# mux's scan input are chosen from the measured gap. Functional mode holds scan_clk at 0, so they never act there.
proc mean_arrival {pins {property arrival_max_rise}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  expr {$total / [llength $pins]}
}

proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc functional_mode {} {
  delete_clock [get_clocks scan_clk]
  unset_case_analysis [get_ports {scan_en scan_mode clk_core hclk}]
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_clk}]
}

proc shift_mode {} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_clk}]
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  set_case_analysis 0 [get_ports {clk_core hclk}]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
}

# Estimate the wires in functional mode, where scan_clk is no clock and is routed as a signal.
# The late arrival is taken at SS, the early one at FF.
proc shift_gap {core_pins ahb_pins {property arrival_max_rise}} {
  estimate_parasitics -placement
  shift_mode
  set gap [expr {[mean_arrival $core_pins $property] - [mean_arrival $ahb_pins $property]}]
  functional_mode
  return $gap
}

# Take the groups from the functional clocks
set core_pins [flop_clock_pins clk_core]
set ahb_pins [flop_clock_pins hclk]

# Measure the gap in shift mode
set gap [shift_gap $core_pins $ahb_pins]
puts "cts: shift gap before [format %.1f $gap] ps at SS, [format %.1f [shift_gap $core_pins $ahb_pins arrival_min_rise]] ps at FF,\
 between the mean arrivals of [llength $core_pins] clk_core and [llength $ahb_pins] hclk flops"

# Add one cell at a time, of the size that leaves the least gap
set mux_pin [get_pins $hclk_mux_scan_pin]
set mux_iterm [$block findITerm [get_full_name $mux_pin]]
lassign [[$mux_iterm getInst] getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set delay_cells {}
while {[llength $delay_cells] < $scan_clock_delay_limit} {
  insert_buffer -buffer_cell [lindex $scan_clock_delay_choices 0] -load_pins $mux_pin -location $location \
    -buffer_name scan_clk_delay -net_name scan_clk_delay
  set buffer [[$mux_iterm getNet] getFirstDriverInst]
  set best_cell ""
  set best_gap $gap
  foreach cell $scan_clock_delay_choices {
    replace_cell [$buffer getName] $cell
    set trial [shift_gap $core_pins $ahb_pins]
    puts "cts: [format %-20s $cell] as cell [expr {[llength $delay_cells] + 1}] leaves [format %.1f $trial] ps"
    if {abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial
    }
  }

  # Take the cell out again if none narrows the gap
  if {$best_cell eq ""} {
    set feed [[$buffer findITerm A] getNet]
    set delay_net [$mux_iterm getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    $mux_iterm connect $feed
    break
  }
  replace_cell [$buffer getName] $best_cell
  lappend delay_cells $best_cell
  set gap $best_gap
}

# Legalize the new buffers and measure again
detailed_placement
check_placement
set gap [shift_gap $core_pins $ahb_pins]
puts "cts: shift gap after [format %.1f $gap] ps at SS, [format %.1f [shift_gap $core_pins $ahb_pins arrival_min_rise]] ps at FF, with [llength $delay_cells] cells ahead of $hclk_mux_scan_pin:\
 [expr {[llength $delay_cells] ? [join $delay_cells {, }] : {none}}]"

# Time the built tree
# The port budgets count from the mean clock arrival, which the SDC finds once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stage cts_built
set mode func
source flow/report_stage.tcl

# Repair setup and hold at both corners
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $cts_setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
record_added_cells $before $out_dir/hold_added_func.txt
source flow/mux_select.tcl
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: functional timing repaired"

# Write the checkpoint
write_db $out_dir/cts_func.odb
set stage cts
source flow/report_stage.tcl
