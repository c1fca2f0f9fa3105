# Flow settings of release 1.1.1

# Scan reorder
# Leaf groups within this x window (um) of the first one along a row go latest clock first, since a later capture
# clock costs hold.
set scan_reorder_window 15.0
# Groups whose clock comes within this many ps of the latest count as equally late, and the one nearest in the tree
# wins.
set scan_reorder_tolerance 2.0
# Flops with less setup slack than this (ps) at QN are guarded. While a leaf group's path is shortened, a link
# counts its length times one plus the weight for each guarded end.
set scan_reorder_setup_guard 250.0
set scan_reorder_guard_weight 4.0

# Hold repair margins
# Each margin covers the worst optimism near zero slack of the estimate that its repair reads, measured on the
# 1.1 layout against its sign-off parasitics: 9.3 ps for placement and global-route estimates, and 6.9 ps over
# every endpoint for the flow's own extraction, which the last repair reads.
set hold_margin 10
set route_hold_margin 10
set eco_hold_margin 7

# Design repair at global route
# The tree builder moves the clock muxes toward their sinks after the placement's repair has buffered scan_en,
# so the scan_en branch to a mux select can end up long. The first 1.1.1 layout read 362 ps of slew there at SS
# in sign-off, against the 320 ps limit, which the flow never saw, since scan_en is held by case analysis in
# both modes. The routing stage's design repair therefore times scan_en and scan_mode freed from their case
# analysis (func values), and keeps 10% of each slew limit in hand for the coupling that only sign-off sees.
set release_repair_design_options {-slew_margin 10}
set release_repair_free_ports {scan_en 0 scan_mode 0}

# Drivers of the output ports
# The first 1.1.1 layouts left 57 of the 131 ts_ output ports on an HB1xp67 hold cell: the setup repair after the
# tree sized their BUFx2 drivers down for area while its slack allowed it, and the timing model then gave 185 ps
# of output transition at SS into the 10 fF of the interface, against 65 ps in 1.1. The drivers that buffer_ports
# placed are kept as they are from the first repair of each stage.
set release_keep_output_drivers 1
