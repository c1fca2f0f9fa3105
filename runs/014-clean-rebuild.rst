Clean rebuild, repeatability and the setup margin at SS
=======================================================

Run 010 passed the whole sign-off on a layout that the committed flow had built in another folder. This
run rebuilt the same design from a fresh clone of 8c929c6 (the commit that adds the die-area goal to the
limits), with ``build/`` a new, empty link to a folder outside the checkout and an empty cache, and ran
``make signoff`` once, in the background, at the pinned thread counts (8 for synthesis and layout, 8 for
the sign-off command).

Result
------

The one run went from synthesis to the verdict without a failure, in 56 minutes (layout through the GDS
8 minutes, sign-off 48, own checks and floorplan check the rest)::

  PASS  slack        42 of 42 items passed, 1417 s
  PASS  clocks       13 of 13 items passed, 2874 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS drava_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  check floorplan: PASS

The final DEF is byte for byte the one of run 010, so every figure of run 010 stands for this run too, and
``runs/signoff.csv`` did not change:

====================================  ==================================================
Figure                                Clean rebuild of 8c929c6 (out folder ``full``)
====================================  ==================================================
Setup WNS func at SS, TT, FF          +53.9, +240.5, +288.8 ps, TNS 0
Setup WNS shift at SS                 +281.6 ps
Hold WNS at FF, SS (both modes)       +13.6, +35.8 ps
Clock-pin slew at TT                  35.2 ps
Sign-off clock skew, port skew        30.4 ps, 23.3 ps
clk_core insertion, skew (own check)  296.2 ps, 22.0 ps over 13,072 sinks
Hold buffers, SLVT (own checks)       4.04% of cell area, 4.98% of cells
Static IR drop                        1.95% (12.3 mV)
Power on the workload at SS           70.2 mW
Placed cells, cell area               71,495, 10,704.2 um2, 55.6% utilization
Wire length, vias                     597,577 um, 823,322
DRC, router violations, LVS           0, 0, pass
Bench                                 1,831 crossings per 1,000 cycles, latency 17
====================================  ==================================================

Repeatability
-------------

A second fresh clone of the same commit was built through the GDS (``make gds``) in a second folder, at the
same thread counts, while the first run's sign-off went on. Every stage's output is identical in both
folders: the synthesized netlist, the floorplan, global and placed DEFs, the clock tree, the routed and the
final DEF and the final netlist. The flow's own reports of both are therefore equal::

  report: final func setup wns 42.7 ps, tns 0.0 ps, hold wns 15.0 ps, tns 0.0 ps
  report: final func cells 71473, cell area 10703.2 um2, utilization 55.6%, SLVT 5.0%, clock cells 552, hold cells 7415 of 4.2% of the cell area

with 597,367 um of routed wire and no router violation in either. Only the GDS files differ, in 1,044 bytes,
which are the creation dates that the stream-out writes into each structure header. Since the flow also
gave run 010's DEF in a third folder, in another session, the flow repeats exactly at a fixed thread count.

The setup margin between runs 008 and 010
-----------------------------------------

Func setup WNS at SS fell from +87.1 ps (run 008) to +53.9 ps (run 010) on the same RTL. Between the two
runs the outline was frozen (the core grew from 251.748 to 251.802 um wide), each SRAM got a leaf clock
buffer of its own, two buffers were put on scan_clk ahead of the hclk mux (shift mode only), and one comment
was added to the constraints. The endpoint slacks of both sign-off runs (timing/func/SS/sta.tsv) were
compared endpoint by endpoint:

=========================  ==============================  ==============================
Endpoints                  Run 008                         Run 010
=========================  ==============================  ==============================
Worst endpoint             u_retire.word[52], +87.1        u_search.scan_entry[35], +53.9
Below 100 ps               2                               160
Below 150 ps               312                             621
Worst in u_ingest          +105.9                          +54.8
Worst in u_search          +109.9                          +53.9
Worst in u_retire          +87.1                           +57.8
Mean clk_core arrival      268.4 ps                        267.8 ps
=========================  ==============================  ==============================

The clocks did not cause the fall. At the worst endpoints of run 010 the launch and capture arrivals are
within 2 ps of those of run 008 (for example 264.8 and 264.0 ps against 265.4 and 262.7 ps for
u_ingest.blk_next[7] to u_search.scan_entry[35]). The data paths moved: the 43-bit block counter of ingest
(blk_next, its increment and the search's compare against it) went from +223 to +55 ps, and the extrema
registers of ingest from +219 to +64 ps. In run 010 the counter's path is 18 stages of small RVT gates that
the placement repair restructured, on short wires, so it is logic depth and gate size, not distance.

The flow repairs setup only down to fixed margins, 60 ps at placement, 30 ps after the tree and 20 ps at
global routing, and hold repair after the tree then takes some of it back (65.8 ps before hold repair to
49.5 ps after it in this layout). Which paths end just above the margin follows from the start that the
placement got, and the outline and the tree both changed that start. The margin at sign-off is thus the
repair margin plus what extraction gives back, and it is not a property of the RTL. No run needed more,
so the margins were left as they are.

What was not run
----------------

The views (``make views``) were not yet part of ``make signoff`` at this commit. The run is at 8c929c6,
before the RTL change for the resume distance and the spare cells, so it does not sign off a later commit.
