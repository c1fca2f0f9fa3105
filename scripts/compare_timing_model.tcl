# Port slack of the flat block or of its timing model

set side $::env(COMPARE_SIDE)
set top $::env(TOP)
set out_file $::env(COMPARE_OUT)
puts "compare timing model: $side $::env(MODE) $::env(VIEW_CORNER)"

# Read the flat routed netlist with its parasitics, or the wrapper around the model
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$side eq "model"} {
  read_lef $::env(VIEWS_DIR)/$top.lef
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design ${top}_wrapper
} else {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VIEWS_DIR)/${top}_logic.v
  link_design $top
  read_spef $::env(VIEWS_DIR)/$top.spef
}

# Read the constraints
set ::clock_tree_built 1
if {$side eq "committed"} {
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
}

# Report the worst setup and hold slack of each port class
set handle [open $out_file w]
foreach {class direction patterns} $::env(COMPARE_CLASSES) {
  set ports [get_ports $patterns]
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    set where ""
    foreach path_end $ends {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [$path_end pin]]"
      }
    }
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.2f [sta::time_sta_ui $worst]]
    }
    puts $handle [join [list $class $check $worst $where] "\t"]
    puts "compare timing model: $class $check $worst ($where)"
  }
}
close $handle
