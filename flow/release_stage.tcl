# Stage of a later release

# The stage scripts in flow/ keep the content that the 1.0 and 1.1 builds read. A later release changes a stage
# only through this driver: RELEASE_SETTINGS is sourced right after flow/settings.tcl wherever the stage sources
# it, its repair options and free ports on every repair_design, PINS_TCL in place of the stage's place_pins, and
# PRE_REPAIR_TCL once, just ahead of the stage's first repair_timing.
rename source tcl_source
proc source {args} {
  uplevel 1 [list tcl_source {*}$args]
  if {[lindex $args end] eq "flow/settings.tcl" && [info exists ::env(RELEASE_SETTINGS)]} {
    uplevel 1 [list tcl_source $::env(RELEASE_SETTINGS)]
    puts "release stage: settings of $::env(RELEASE_SETTINGS) on top of flow/settings.tcl"
  }
}

# Take the pins from a file in place of the stage's pin placement
if {[info exists ::env(PINS_TCL)]} {
  rename place_pins stage_place_pins
  proc place_pins {args} {
    puts "release stage: pins from $::env(PINS_TCL) in place of place_pins"
    uplevel #0 [list source $::env(PINS_TCL)]
  }
}

# Give every design repair of the stage the release's options and free ports
# A port under case analysis carries no transition, so the timer sees no slew on its tree. The listed ports
# are freed for the repair and set to their value again after it. The cells of release_repair_dont_use are
# barred for the repair alone and freed again after it, so that a hold delay cell freed for the hold repair
# never serves as a slew buffer.
rename repair_design stage_repair_design
proc repair_design {args} {
  if {[info exists ::release_repair_design_options]} {
    set args [concat $args $::release_repair_design_options]
  }
  set freed {}
  if {[info exists ::release_repair_free_ports]} {
    set freed $::release_repair_free_ports
  }
  foreach {port value} $freed {
    unset_case_analysis [get_ports $port]
  }
  set barred {}
  if {[info exists ::release_repair_dont_use]} {
    foreach cell [get_lib_cells $::release_repair_dont_use] {
      if {![get_property $cell dont_use]} {
        lappend barred [get_name $cell]
      }
    }
  }
  if {[llength $barred]} {
    set_dont_use $barred
  }
  puts "release stage: repair_design $args, with [expr {[llength $freed] ? [dict keys $freed] : {no port}}] freed\
 and [llength $barred] free cells barred"
  uplevel 1 [list stage_repair_design {*}$args]
  if {[llength $barred]} {
    unset_dont_use $barred
  }
  foreach {port value} $freed {
    set_case_analysis $value [get_ports $port]
  }
}

# Run the hook ahead of the first repair
if {[info exists ::env(PRE_REPAIR_TCL)]} {
  rename repair_timing stage_repair_timing
  proc repair_timing {args} {
    if {![info exists ::release_hook_done]} {
      set ::release_hook_done 1
      puts "release stage: running $::env(PRE_REPAIR_TCL) ahead of the first repair"
      uplevel #0 [list source $::env(PRE_REPAIR_TCL)]
    }
    uplevel 1 [list stage_repair_timing {*}$args]
  }
}

# Keep the drivers of the output ports
# With release_keep_output_drivers set to 1, every cell that drives an output port is marked dont_touch ahead of
# the stage's first repair_timing, so that no repair resizes it. The mark is saved with the database.
rename repair_timing stage_repair_timing_unkept
proc repair_timing {args} {
  if {[info exists ::release_keep_output_drivers] && $::release_keep_output_drivers
      && ![info exists ::release_drivers_kept]} {
    set ::release_drivers_kept 1
    set drivers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    set drivers [lsort -unique $drivers]
    if {[llength $drivers] == 0} {
      puts "release stage: FAIL no driver of an output port found to keep"
      exit 1
    }
    foreach inst $drivers {
      $inst setDoNotTouch 1
    }
    puts "release stage: [llength $drivers] drivers of output ports kept as they are"
  }
  uplevel 1 [list stage_repair_timing_unkept {*}$args]
}

source $::env(STAGE_SCRIPT)
if {[info exists ::env(PRE_REPAIR_TCL)] && ![info exists ::release_hook_done]} {
  puts "release stage: FAIL $::env(STAGE_SCRIPT) made no repair, so $::env(PRE_REPAIR_TCL) never ran"
  exit 1
}
