# Routed layout picture

# Read the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the signal and clock wires without the power grid and fill
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
