# Flow settings of release 2.0

# Release 1.1.1 settings
# The chains are ordered along the clock tree ahead of the hold repairs, with the margins and port drivers of 1.1.1.
source flow/settings-1.1.1.tcl

# Floorplan outline
# Provisional until the RTL freeze: the core is sized from the synthesized netlist at 53%, 3:2, long side east-west.
set core_width ""
set core_height ""

# Pins
# The 1.1 pins keep their edges and order, scaled along each edge to the die and put on the M4 and M5 tracks.
set pins_reference_file eco/rev1.1.1/pins.tcl
set pins_reference_die {253.962 170.100}
set pin_track_offset 0.012
set pin_track_pitch 0.048

# Cell flavours
# Synthesis maps to LVT, and the repairs may take LVT or SLVT cells but no RVT ones.
lappend dont_use_cells *_ASAP7_75t_R
