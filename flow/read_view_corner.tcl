# Final database at one timing corner with its parasitics

# Read the layouts and the corner's timing views
# Only one corner is loaded, because with several the timer mixes their clock arrivals.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Read the extracted wires
read_spef $::env(VIEWS_DIR)/$::env(TOP).spef
set ::clock_tree_built 1
