# ECO area picture

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Frame the spares used and the cells they join
set nets {}
set channel [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  lappend nets $net
}
close $channel
set x_min 1e30
set y_min 1e30
set x_max -1e30
set y_max -1e30
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin 2.0
set area [list [expr {$x_min / $dbu - $margin}] [expr {$y_min / $dbu - $margin}] \
  [expr {$x_max / $dbu + $margin}] [expr {$y_max / $dbu + $margin}]]
puts "picture: area $area um"

# Leave only the changed nets' wires in this session, which writes nothing back
set keep [dict create]
foreach net $nets {
  dict set keep [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width 1000 -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
