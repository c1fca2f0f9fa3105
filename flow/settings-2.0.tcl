# Flow settings of release 2.0

# Release 1.1.1 settings
# The chains are ordered along the clock tree ahead of the hold repairs, with the margins and port drivers of 1.1.1.
source flow/settings-1.1.1.tcl

# Floorplan outline
# Frozen at the 2.0 RTL freeze, from build/rev2.0/floorplan/outline.tcl of that netlist: 62,067 cells of
# 9,294.2 um2, plus 10%, plus 12,640.3 um2 of macros, at 53% less the taps' share, is 255.474 x 170.370 um of core
# on the site and row grid, 3:2 with the long side east-west. The die adds 1.08 um each side, 257.634 x 172.530 um.
set core_width 255.474
set core_height 170.370

# Cell flavours
# Synthesis maps to LVT, and the repairs take LVT or SLVT cells but no RVT ones. A design repair never takes a
# hold delay cell, which the tree and routing stages free for the hold repair, because with RVT barred the slew
# repair at global route took an HB1 cell as the scan_clk buffer ahead of the core clock mux.
lappend dont_use_cells *_ASAP7_75t_R
set release_repair_dont_use $hold_cells

# Design repair
# The reorder leaves the first flop of a chain up to 300 um from the buffer at its scan_in pin, and a port
# under case analysis shows the repair no slew, so the scan inputs are freed as well.
set release_repair_free_ports {scan_en 0 scan_mode 0 scan_in* 0}

# Pins
# The 1.1 pins keep their edges and order, scaled along each edge to the die and put on the M4 and M5 tracks.
set pins_reference_file eco/rev1.1.1/pins.tcl
set pins_reference_die {253.962 170.100}
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Static IR drop at placement
# The SRAM figures of the grade scale with the access rate. An input activity of 1.0 puts the standard cells at
# about 19 mW before the tree, above the 1.1.1 workload's 14.5 mW scaled to 1.25 GHz. The limit is 3% at SS.
set ir_macro_power_mw {fakeram_256x128 3.75 fakeram_256x64 1.875}
set ir_activity 1.0
set ir_supply_volts 0.63
set ir_limit_pct 3.0
