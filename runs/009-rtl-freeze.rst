RTL freeze and the outline
==========================

The RTL is frozen at ba3a9fb. Since then the RTL has not changed, and the bench, constraints, flow and
documents have moved around it. After the freeze an RTL change needs a reason from a report, a review or a
failing test, and it is recorded here.

The outline is computed from the frozen netlist at 53% utilization (cells, taps and macros over the core) and
3:2 with the long side east-west, and is written into ``flow/settings.tcl`` (7984526), so that later netlists
no longer move it.

==========================================  ====================================
Quantity                                    Value
==========================================  ====================================
Synthesized cells, cell area                58,049, 8,702.0 um2
Cell area with 10% for scan and repair      9,572.2 um2
Macros (8 x 16.72 x 84 + 2 x 16.72 x 42)    12,640.3 um2
Area to place                               22,212.5 um2
Core at 53% less 0.43% of taps              251.802 x 167.940 um, 42,287.6 um2
Die (1.08 um margin each side)              253.962 x 170.100 um, 43,198.9 um2
==========================================  ====================================

The core width and height are rounded up to the site and row grid. Utilization is 54.3% at placement, within
the 53% +/- 2 that the floorplan check holds, and 55.8% at sign-off, after the clock tree and hold repair added
about 8,800 cells. The equivalence of the CI netlist with the frozen RTL is proved in every CI run.
