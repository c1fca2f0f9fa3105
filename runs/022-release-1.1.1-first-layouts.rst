First layouts of release 1.1.1
==============================

Release 1.1.1 lays the 1.1 RTL out again with the 1.0 flow, orders the scan chains along the clock tree
before either hold repair, and repairs hold with the margins of run 020. This record covers the layouts and
the sign-off run that came before the passing one.

Reorder on the 1.1 placement
----------------------------

The first ``make rev1.1.1-cts`` stopped in the reorder::

  scan reorder: FAIL chain 4 after 871 flops reaches 0 scan inputs and 0 ends

The placement's repair had removed ``scan_out_buffer_4`` and ``scan_out_buffer_6`` from the 1.1 layout,
where the 1.0 placement kept all sixteen. Chain 4 reached its port through a slew buffer and chain 6 through
a functional inverter that the repair had taken into the path. The reorder now ends each chain at the first
cell of the path that serves the scan_out port alone, walking back from the port while each net has one
load.

The layout at 51df53a then reached GDS. The reorder left 433 links across leaves of 13,433 (9 of them forced
by synchronizer pairs), against 8,658 in the stitched order, and 19 SI pins under the 10 ps margin at the
estimate, against 748.

==========================  ===========  ===========
Hold cells recorded         1.0 flow     1.1.1
==========================  ===========  ===========
After the tree, func        4,460        917
After the tree, shift       421          327
After global route          2,621        351
After detailed route,       806, 112     46, 29
shift and func
All                         8,420        1,670
==========================  ===========  ===========

The flow's own final report gave setup +34.9 ps in func and +559.0 ps in shift, hold +10.4 ps in both.

First sign-off
--------------

The whole sign-off of that layout (``make signoff SIGNOFF_FLAGS=--record``, out folder ``full-1.1.1``) was
stopped at 2,290 s, once two checks had failed that both needed a new layout::

  FAIL  frozen       2 of 4 items passed, 754 s
          fail pins: 362 changes: ahb_haddr[0] (was M5 112.32 170.016 112.344 170.1, is M5 98.688 ...
          fail pin_order: 81 changes: ahb_haddr[10] (was top edge after ahb_hwrite, is top edge after ...
  FAIL  electrical   11 of 13 items passed, 1426 s
          fail slew/func/SS: 25 pins over; worst u_clock_mux_core.u_mux/B2 0.3621 ns (at most 0.32), ...

Lock, size, structure, bench, design, coverage, equivalence, grid, placement, crossings, LVS, RTL,
macros, parasitics, slack, corners, power, gate-level simulation, routing and IR drop had passed by then.

The pin script places the AHB pins and the other unordered groups by the netlist's connections, so on the
1.1 netlist it put 362 of the 385 signal pins elsewhere. The pins of a drop-in replacement must be those of
1.1, so the 1.1.1 floorplan now places them from ``eco/rev1.1.1/pins.tcl``, which
``scripts/pins_from_def.py`` generates from the 1.1 final DEF.

The slew misses were on one scan_en branch: a BUFx3 by the south bank row drove 22 SE pins and the clk_core
clock mux select, which the tree builder had moved 200 um away after the placement's repair built the branch.
The flow's timer computes no slew on a port held by case analysis, and scan_en is held in both modes, so no
repair saw it. In 1.0 the branch to the mux select happened to be a net of its own. For 1.1.1 the routing
stage's design repair frees scan_en and scan_mode for its run and keeps 10% of each slew limit in hand
(cb55874). It found 9 slew misses and inserted 18 buffers; the mux select now hangs on a buffer with 2
loads, as in 1.0.

Second layout
-------------

With the pins of 1.1 and the new repair (cb55874), the layout gave these recorded hold cells: 1,029 and 300
after the tree, 393 after global route, 128 and 7 after detailed route, 1,857 in all. The flow's final report
gave setup +39.8 ps in func and +324.9 ps in shift, hold +10.3 ps. Its pins and die match the 1.1 DEF line
for line. Run 023 is its sign-off.
