# Layout picture

# Read the placed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(BUILD_DIR)/place/placed.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(BUILD_DIR)/place/placed.png"}]
read_def $def_file

# Draw cells, macros and pins without the power grid
save_image -width 1500 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $png_file
puts "picture: $png_file"
