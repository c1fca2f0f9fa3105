# Liberty timing model of one mode and corner

source flow/read_view_corner.tcl
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set top $::env(TOP)
set model_file $::env(VIEW_LIB)
set work_dir [file rootname $model_file].work
file mkdir $work_dir

# Read the generated constraints without the input drivers
# The model would count the clock port's driver into every arc, and the top adds its own driver.
set handle [open $::env(VIEW_SDC)]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set handle [open $work_dir/model.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $handle $line
  }
}
close $handle
read_sdc $work_dir/model.sdc

# Find the figures that rest on the SRAMs
# The SRAMs have one typical view, so a port arc or a minimum period whose path starts or ends at one is an estimate.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set sram_cells [get_cells $srams]
set sram_names [lmap cell $sram_cells {get_full_name $cell}]
set sram_pins [get_pins -of_objects $sram_cells]
proc on_sram {pin} {
  expr {![$pin is_top_level_port] && [get_full_name [$pin instance]] in $::sram_names}
}

set estimated {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to $sram_pins -path_delay min_max -group_path_count 100000] {
  dict set estimated [get_full_name [[[$path_end path] start_path] pin]] 1
}
foreach path_end [find_timing_paths -from $sram_pins -to [all_outputs] -path_delay min_max -group_path_count 100000] {
  dict set estimated [get_full_name [$path_end pin]] 1
}
puts "views timing: [dict size $estimated] ports with paths to or from an SRAM"

set period_notes {}
foreach clock [all_clocks] {
  foreach path_end [find_timing_paths -from $clock -to $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    set end [$path_end pin]
    if {[$path_end is_path_delay] || [$start is_top_level_port] || [$end is_top_level_port]} {
      continue
    }
    set note [expr {[on_sram $start] || [on_sram $end] ? "starts or ends at an SRAM, an estimate" : "runs between registers"}]
    lappend period_notes "[get_name $clock]: [get_full_name $start] to [get_full_name $end] $note"
    puts "views timing: worst path of [lindex $period_notes end]"
    break
  }
}

# Write the model
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $work_dir/raw.lib

# Add the notes and the outline's area
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set notes [list \
  "Drava-TRG timing model, $mode mode at $corner." \
  "Written by flow/views_timing.tcl from the routed layout, its SPEF and [file tail $::env(VIEW_SDC)] without set_driving_cell." \
  "The setup and hold arcs carry the block's derates (5% on cells and nets, 10% on the SRAMs). The delay arcs" \
  "(clock to output, clock tree paths) carry none, so the top must derate this cell by 5% early and late," \
  "as the block's SDC derates its cells. Early delays stand in the groups with an sdf_cond." \
  "The SRAMs have typical views only. Figures that rest on them are estimates from those views:"]
if {[dict size $estimated]} {
  lappend notes "  the arcs of the pins marked as estimates below ([dict size $estimated] pins)."
} else {
  lappend notes "  no port arc starts or ends at an SRAM, so none of the arcs below is one."
}
foreach note $period_notes {
  lappend notes "  the minimum_period of $note."
}
lappend notes [format "The area is the outline's, %.3f x %.3f um." [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

set handle [open $work_dir/raw.lib]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set handle [open $model_file w]
set noted 0
foreach line $lines {
  if {!$noted && [string match "library (*" $line]} {
    puts $handle "/*"
    foreach note $notes {
      puts $handle " * $note"
    }
    puts $handle " */"
    set noted 1
  }
  if {[regexp {^(\s*)area : [0-9.]+;} $line -> indent]} {
    set line [format "%sarea : %.3f;" $indent $die_area]
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $estimated $name]} {
    puts $handle "$indent/* estimate: a path of this pin starts or ends at an SRAM */"
  }
  puts $handle $line
}
close $handle
puts "views timing: model $model_file"
