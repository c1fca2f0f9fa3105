# ECO database, netlist and wire checks

source flow/settings.tcl
source flow/eco_wires.tcl
set out_dir $::env(ECO_DIR)

# Read the spliced layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $out_dir/$::env(TOP).def
set block [ord::get_db_block]

# Restore the dont_touch flags, which DEF does not carry
set channel [open $out_dir/dont_touch.txt]
set flagged 0
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco finish: no $kind $name"
  }
  $object setDoNotTouch 1
  incr flagged
}
close $channel
puts "eco: dont_touch restored on $flagged cells and nets"

# Check the cells and the wires
check_placement
detailed_route -check_only -output_drc $out_dir/drc.rpt
set channel [open $out_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
check_antennas -report_file $out_dir/antenna.rpt
set channel [open $out_dir/antenna.rpt]
set antenna_lines [llength [regexp -all -inline -line {^.*\S.*$} [read $channel]]]
close $channel
puts "eco: $violations routing violations, antenna report of $antenna_lines lines"

# Check the wiring for opens
# The command comes from the tool settings, because OpenROAD has no check of its own for this.
if {![info exists ::env(WIRING_CHECK)] || $::env(WIRING_CHECK) eq ""} {
  error "eco finish: no wiring check in the tool settings, so opens cannot be checked"
}
set opens [{*}$::env(WIRING_CHECK)]
puts "eco: $opens wiring faults"
if {$violations > 0 || $antenna_lines > 0 || $opens > 0} {
  error "eco finish: the spliced wiring fails its checks"
}

# Measure the wiring of the new nets
# A new net can hold wiring taken over from a net of the start, which the layout check tells apart.
set channel [open $out_dir/nets.txt]
set new_nets {}
foreach name [split [string trim [read $channel]] \n] {
  lappend new_nets [$block findNet $name]
}
close $channel
puts "eco: [llength $new_nets] new nets, wiring [describe_wires [measure_wires $new_nets]]"

# Write the database and the netlist
write_db $out_dir/$::env(TOP).odb
write_verilog $out_dir/$::env(TOP).v
puts "eco: wrote $out_dir/$::env(TOP).odb and $::env(TOP).v"
