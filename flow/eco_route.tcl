# ECO routing with every other wire held

source flow/settings.tcl
source flow/eco_settings.tcl
set out_dir $::env(ECO_DIR)

# Read the edited layout from its DEF
# Only the listed nets' wiring leaves this session, by a splice of DEF text, so its database is never written.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $out_dir/edited.def
set block [ord::get_db_block]

# Read the nets to route
set channel [open $out_dir/nets.txt]
set route_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set route_nets $name 1
}
close $channel

# Hold every other net as special wiring
# The router moves the wires of ordinary nets to make way, FIXED ones and dont_touch nets too,
# and it never moves special wiring, so each held net's shapes are copied into special wires.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $held_shapes shapes, [dict size $route_nets] nets to route"

# Route the listed nets on the lowest layers that serve
set layers [split $eco_signal_layers -]
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -droute_end_iter $drc_iterations

# Count the violations left
set channel [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco route: $violations violations after detailed route"
if {$violations > 0} {
  error "eco route: $violations violations, see $out_dir/route_drc.rpt"
}

# Write the routed nets
write_def $out_dir/routed_nets.def
puts "eco route: wrote $out_dir/routed_nets.def"
