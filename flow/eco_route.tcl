# ECO routing with every other wire held

source flow/settings.tcl
source flow/eco_settings.tcl
set out_dir $::env(ECO_DIR)

# Read the trimmed layout from its DEF
# Only the wiring of the new nets and branches leaves this session, by a splice of DEF text,
# so its database is never written.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $out_dir/trimmed.def
set block [ord::get_db_block]

# Read the nets to route
set channel [open $out_dir/route_nets.txt]
set route_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set route_nets $name 1
}
close $channel

# Move the gained pins of each net onto a branch net
# The branch joins its net on one kept wire, or at the cut end of a wire that a new net took over. That wire,
# or the end, becomes a pin of the branch, and a whole wire leaves the held wiring. The rest stays on the net,
# because special wiring of an ordinary net counts as its routing and would clash with the net's other pins.
set channel [open $out_dir/branches.txt]
set branch_of [dict create]
set join_of [dict create]
foreach line [split [string trim [read $channel]] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq ""} {
    continue
  }
  lassign $words net_name branch_name layer_name x1 y1 x2 y2
  set net [$block findNet $net_name]
  set branch [odb::dbNet_create $block $branch_name]
  foreach {cell pin} [lrange $words 7 end] {
    set found ""
    foreach iterm [$net getITerms] {
      if {[string map {\\ {}} [[$iterm getInst] getName]] eq $cell && [[$iterm getMTerm] getName] eq $pin} {
        set found $iterm
      }
    }
    if {$found eq ""} {
      error "eco route: no pin $cell/$pin on $net_name"
    }
    $found disconnect
    $found connect $branch
  }

  # Make the joined wire a pin of the branch
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set join_pin [odb::dbBPin_create [odb::dbBTerm_create $branch ${branch_name}_join]]
  odb::dbBox_create $join_pin $layer $x1 $y1 $x2 $y2
  $join_pin setPlacementStatus FIRM
  dict set branch_of $net_name $branch
  dict set join_of $net_name [list $layer_name $x1 $y1 $x2 $y2]
  dict set route_nets $branch_name 1
}
close $channel
puts "eco route: [dict size $branch_of] branches to route"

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
  set join {}
  if {[dict exists $join_of [$net getName]]} {
    set join [dict get $join_of [$net getName]]
  }
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && \
          [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $join} {
        continue
      }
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

# Count the violations left, apart from those of the joins
# A join pin and the held wiring of its own net are one net after the splice, and the pin lacks the via
# enclosures at the ends of the wire it stands for. Violations between the two, or on the pin's outline,
# are left to the check of the spliced layout, and every other one stops the ECO.
proc is_join_violation {sources box} {
  set families {}
  foreach source $sources {
    lappend families [regsub {__eco$} [regsub {^net:} $source {}] {}]
  }
  set families [lsort -unique $families]
  if {[llength $families] == 1 && [dict exists $::branch_of [lindex $families 0]]} {
    return 1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2 layer_name
  foreach join [dict values $::join_of] {
    lassign $join join_layer u1 v1 u2 v2
    if {$join_layer eq $layer_name && $x1 * $dbu <= $u2 && $u1 <= $x2 * $dbu \
        && $y1 * $dbu <= $v2 && $v1 <= $y2 * $dbu} {
      return 1
    }
  }
  return 0
}
set channel [open $out_dir/route_drc.rpt]
set report [read $channel]
close $channel
set violations 0
set join_violations 0
foreach {match sources x1 y1 x2 y2 layer_name} [regexp -all -inline -line \
    {srcs:\s*(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report] {
  if {[is_join_violation [regexp -all -inline {\S+} $sources] [list $x1 $y1 $x2 $y2 $layer_name]]} {
    incr join_violations
  } else {
    incr violations
  }
}
if {$violations + $join_violations != [regexp -all -line {^\s*violation type} $report]} {
  error "eco route: $out_dir/route_drc.rpt has violations that cannot be read"
}
puts "eco route: $violations violations after detailed route, and $join_violations at the joins"
if {$violations > 0} {
  error "eco route: $violations violations, see $out_dir/route_drc.rpt"
}

# Drop the join pins, so that only the branch wiring leaves the session
foreach branch [dict values $branch_of] {
  foreach bterm [$branch getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# Write the routed nets
write_def $out_dir/routed_nets.def
puts "eco route: wrote $out_dir/routed_nets.def"
