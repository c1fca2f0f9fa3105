# Floorplan picture

# Read the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Units by instance name, with their legend colour
# The viewer colours modules in the order they are created, from a palette of its own. The legend colours
# repeat that palette, so keep them in step if the order changes.
set units {
  ingest       {u_ingest*}                   #ff8c00
  ring         {u_ring*}                     #ffd700
  queue        {u_queue*}                    #00ff00
  search       {u_search* u_xmem*}           #9400d3
  {AHB, sync}  {u_ahb* u_regs* u_*_sync*}    #00fa9a
  {engine 0}   {g_engine?0?*}                #dc143c
  {engine 1}   {g_engine?1?*}                #00ffff
  arbiter      {u_arbiter*}                  #00bfff
  retirement   {u_retire*}                   #0000ff
}

# Sort the cells into units by name
set top [$block getTopModule]
set logic {}
set macros {}
set frontier {}
set unit_of [dict create]
foreach {unit patterns colour} $units {
  set module_name [regsub -all {[^a-z0-9]+} [string tolower $unit] _]
  set module($unit) [odb::dbModule_create $block $module_name]
  odb::dbModInst_create $top $module($unit) $module_name
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {$type ne "CORE"} {
    continue
  }
  lappend logic $inst
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit patterns colour} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set unit_of [$inst getId] $unit
        lappend frontier $inst
        break
      }
    }
    if {[dict exists $unit_of [$inst getId]]} {
      break
    }
  }
}
puts "picture: [llength $frontier] of [llength $logic] cells named after a unit"

# Give each unnamed cell the unit of the nearest named cell through the signal nets
# Clock, reset and scan enable nets reach every unit, so nets of high fanout are not followed.
set max_fanout 16
set seen_nets [dict create]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of [$inst getId]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[dict exists $seen_nets [$net getId]]} {
        continue
      }
      dict set seen_nets [$net getId] 1
      set pins [$net getITerms]
      if {[llength $pins] > $max_fanout} {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit_of [$other getId]] || [[$other getMaster] getType] ne "CORE"} {
          continue
        }
        dict set unit_of [$other getId] $unit
        lappend next $other
      }
    }
  }
  set frontier $next
}

# Give the rest, mostly clock and port buffers, the unit that most of their neighbours have
foreach inst $logic {
  if {[dict exists $unit_of [$inst getId]]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {[dict exists $unit_of [$other getId]]} {
        dict incr votes [dict get $unit_of [$other getId]]
      }
    }
  }
  if {[dict size $votes]} {
    dict set unit_of [$inst getId] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
}

# Put each unit into a module of its own
foreach {unit patterns colour} $units {
  set count($unit) 0
}
foreach inst $logic {
  if {[dict exists $unit_of [$inst getId]]} {
    set unit [dict get $unit_of [$inst getId]]
    $module($unit) addInst $inst
    incr count($unit)
  }
}
foreach {unit patterns colour} $units {
  puts "picture: $unit $count($unit) cells"
}
puts "picture: [expr {[llength $logic] - [dict size $unit_of]}] cells in no unit"

# Find the pin edge of each macro from one of its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}] \
      north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  }
}

# Label a group of pins just outside its die edge, at the median pin
proc mark_pins {pattern text} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set distances [list \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}] \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
  set gap [expr {1.0 * $dbu}]
  switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
    east {set anchor "left center"; set x [expr {[$die xMax] + $gap}]; set text "\u25c0 $text"}
    west {set anchor "right center"; set x [expr {[$die xMin] - $gap}]; set text "$text \u25b6"}
    north {set anchor "bottom center"; set y [expr {[$die yMax] + $gap}]; set text "$text \u25bc"}
    south {set anchor "top center"; set y [expr {[$die yMin] - $gap}]; set text "\u25b2 $text"}
  }
  add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -anchor $anchor \
    -color white -size 10 $text
}

proc draw {} {
  global units macros dbu

  # Show cells by unit and macros, without wires, grid, fill or taps
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Name each macro and point to its pin edge
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    regexp {\[(\d+)\]} $name -> index
    set tag [expr {[string match "u_xmem*" $name] ? "X$index" : "B$index"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMax] - 6.0 * $dbu) / $dbu}]
    switch [pin_side $inst] {
      east {set text "$tag \u25b6"}
      west {set text "\u25c0 $tag"}
      north {set text "\u25b2 $tag"}
      south {set text "\u25bc $tag"}
    }
    add_label -position [list $x $y] -anchor center -color white -size 11 $text
  }

  # Mark the pin groups along the die edges
  mark_pins {smp_*} smp_
  mark_pins {clk_core} clk_core
  mark_pins {ts_*} ts_
  mark_pins {ahb_*} ahb_
  mark_pins {hclk} hclk
  mark_pins {scan_in*} scan_in
  mark_pins {scan_out*} scan_out

  # Write the legend below the die
  set x -30
  foreach {unit patterns colour} $units {
    add_label -position [list $x -12] -anchor "left center" -color $colour -size 12 "\u25a0"
    add_label -position [list [expr {$x + 7}] -12] -anchor "left center" -color white -size 10 $unit
    set x [expr {$x + 14 + 2.7 * [string length $unit]}]
  }

  save_image -area {-34 -18 284 176} -width 800 $::env(PICTURE_PNG)
}

gui::show draw false
puts "picture: $::env(PICTURE_PNG)"
