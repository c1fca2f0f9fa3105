# Stage of a later release

# The stage scripts in flow/ keep the content that the 1.0 and 1.1 builds read. A later release changes a stage
# only through this driver: RELEASE_SETTINGS is sourced right after flow/settings.tcl wherever the stage sources
# it, and PRE_REPAIR_TCL once, just ahead of the stage's first repair_timing.
rename source tcl_source
proc source {args} {
  uplevel 1 [list tcl_source {*}$args]
  if {[lindex $args end] eq "flow/settings.tcl" && [info exists ::env(RELEASE_SETTINGS)]} {
    uplevel 1 [list tcl_source $::env(RELEASE_SETTINGS)]
    puts "release stage: settings of $::env(RELEASE_SETTINGS) on top of flow/settings.tcl"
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

source $::env(STAGE_SCRIPT)
if {[info exists ::env(PRE_REPAIR_TCL)] && ![info exists ::release_hook_done]} {
  puts "release stage: FAIL $::env(STAGE_SCRIPT) made no repair, so $::env(PRE_REPAIR_TCL) never ran"
  exit 1
}
