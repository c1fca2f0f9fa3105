# Clock tree and functional repair

source flow/settings.tcl
source flow/read_corners.tcl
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
  {*}[list $::env(CTS_SKEW_OPTION) $clock_skew_limit]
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

# Delay scan_clk into the hclk tree
# In shift mode both trees run on scan_clk, and the hclk tree is about 100 ps shorter than the clk_core tree.
# A short chain ahead of the hclk mux brings the two groups together and leaves the functional clocks alone.
set mux_pin [get_pins $hclk_mux_scan_pin]
lassign [[[$block findITerm [get_full_name $mux_pin]] getInst] getLocation] x y
foreach cell $scan_clock_delay_cells {
  insert_buffer -buffer_cell $cell -load_pins $mux_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_clk_delay -net_name scan_clk_delay
}
puts "cts: scan_clk delayed by [llength $scan_clock_delay_cells] buffers ahead of $hclk_mux_scan_pin"

# Legalize the new buffers
detailed_placement
check_placement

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
repair_timing -hold -hold_margin $hold_margin
source flow/mux_select.tcl
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: functional timing repaired"

# Write the checkpoint
write_db $out_dir/cts_func.odb
set stage cts
source flow/report_stage.tcl
