# Settings of the slew ECO on a routed layout
# Kept apart from settings.tcl, whose content is part of every layout stage's signature.

# Nets to repeat
# The scan reorder puts a BUFx2 at each scan_in pin, and the chain's first flop can lie across the core from it.
# The router's own delay calculation reads far less slew on such a long two-pin wire than sign-off's does: on the
# first 1.2 layout it read 215 ps where sign-off read 434 ps at SS, so the routing stage's design repair, with its
# 10% slew margin, left four scan_in nets over the 320 ps limit. The nets are therefore picked by length, not by
# the router's slew. On that layout, with sign-off's SS parasitics of run 038, the scan_in nets up to 148 um apart
# (driver to load, x plus y) read at most 146 ps, those from 160 to 214 um 192 to 251 ps, and those from 242 um
# on 290 to 434 ps. Every scan_in net longer than one segment gets evenly spaced repeaters on the path north from
# the pin and then along the load's row, so that no stretch is longer than a segment.
set slew_eco_segment 150.0
set slew_eco_buffer BUFx4f_ASAP7_75t_R

# Routing of the changed nets
set slew_eco_signal_layers M2-M7
