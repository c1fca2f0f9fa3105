# Detailed placement and repair

source flow/settings.tcl
source flow/read_design.tcl
set out_dir $::env(BUILD_DIR)/place

# Read the global placement
read_db $out_dir/global.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
# Bound the fanout so that scan_en, which func holds by case analysis, gets a buffer tree.
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
detailed_placement
puts "place: design repaired"

# Put the sample and event port registers in LVT
# Their budgets count from the mean clock arrival, so they sit beside their pins in the fastest flavour.
set block [ord::get_db_block]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match smp_* [$bterm getName]] && ![string match ts_* [$bterm getName]]} {
    continue
  }
  set is_input [string match smp_* [$bterm getName]]
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] != $is_input} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        dict set port_registers [$inst getName] $inst
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        set next [[$inst findITerm [expr {$is_input ? "Y" : "A"}]] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
}
set swapped 0
dict for {name inst} $port_registers {
  set lvt_name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_L}]
  if {$lvt_name ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $lvt_name]
    incr swapped
  }
}
puts "place: [dict size $port_registers] port registers, $swapped moved to LVT"

# Repair setup
# Aim past zero, because the clock tree's skew and the routed wires still take their share.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
puts "place: timing repaired"

# Write the checkpoint
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

# Report the functional mode
set mode func
source flow/report_mode.tcl

# Estimate congestion with a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
puts "place: congestion estimated"
