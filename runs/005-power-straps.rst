M7 straps in the power grid
===========================

M6 and M8 both run east-west, so the top grid reached the M6 stripes through only four vias, and an estimate of
the static drop at placement showed the stripes fed from a few points. M7 straps (0.544 um) were added to join
M8 to M6 along the core (80d6364). Afterwards 99.9% of the grid's nodes estimated under 1.6% of drop, against
the specification's 3%.

=====================  ================  ================
Figure                 Before (4a7ea00)  After (80d6364)
=====================  ================  ================
func WNS (ps)          +72.0             +32.7
shift WNS (ps)         +650.3            +632.5
Placed cells           63,924            63,924
=====================  ================  ================

The straps take M7 tracks from signals, and the same netlist lost about 40 ps at placement. The worst paths stayed
in retirement (the holdoff counter and the engine-to-reorder write). The drop figure is an estimate from the
placement database, not the sign-off ir check, which needs the routed layout.
