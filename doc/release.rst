=======================
Drava-TRG release 1.0
=======================

Drava-TRG is the trigger edge finder of one input channel of the 16 GS/s
acquisition ASIC: sixteen 8-bit samples per 1.0 GHz clock into a ring of eight
SRAM banks, a search of the block extrema for level crossings with hysteresis,
two refinement engines that time each crossing to 1/64 sample, and two
time-stamp events per cycle to the acquisition memory controller. Release 1.0
is one flat ASAP7 block with ten SRAM macros, signed off at every target of
the specification in both modes (func and shift) and at the SS, TT and FF
corners.

Views
=====

Every view is built from a clean checkout by make, and none is committed.
*Drava-TRG integration* describes each one.

=====================  =======================================================
Target                 What it builds
=====================  =======================================================
``make gds``           synthesis through routing and the final layout, its GDS
                       and the routed picture in ``build/final/``
``make views``         in ``build/views/``: the routed database and DEF, the
                       GDS, the abstract (LEF), timing models for func and
                       shift at SS, TT and FF (Liberty), the netlist with and
                       without physical-only cells, the SPEF, and
                       self-contained SDC files for each mode and corner
``make offsets``       ``doc/clock_offsets.rst`` from the routed tree
``make signoff``       all of the above, the whole sign-off run, the own checks,
                       the floorplan check and the checks of the views
=====================  =======================================================

Add ``SIGNOFF_FLAGS=--release`` to ``make signoff`` for the release bars.

Figures
=======

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit 4897450 gave SIGNOFF PASS under the release bars, and the own
checks, the floorplan check and the checks of the views passed (run 017). Its
layout and GDS are byte for byte those of run 016, the whole sign-off run of
the release layout built from 8f1302b, and so are its figures:

==========================================  ==================================
Figure                                      Release 1.0
==========================================  ==================================
Setup WNS func at SS, TT, FF                +60.8, +269.2, +301.5 ps, TNS 0
Setup WNS shift at SS                       +625.1 ps
Hold WNS at FF, both modes                  +13.8 ps
clk_core insertion, skew                    312.4 ps, 22.9 ps
Clock-pin slew at TT                        34.6 ps
Hold buffers, SLVT                          4.67% of cell area, 4.90% of cells
Static IR drop at SS                        2.15% (13.6 mV)
Power on the workload at SS                 70.4 mW
Cells synthesized, placed                   58,178, 73,656
Utilization, die                            56.0%, 253.962 x 170.100 um
DRC, LVS, router violations                 0, pass, 0
Crossings per 1,000 cycles, latency         1,831, 17 cycles
Coverage, mutants                           98.4% and 98.0%, 29 of 30
==========================================  ==================================

Changes since the first signed-off layout
=========================================

The catch-up scan now never resumes more than 960 blocks behind the write
point after a commit. A resume that would lie further back starts at the
arming start instead, and the skip counts as one loss (review finding F1).
The layout carries 694 spare cells for metal-only changes. The clock tree no
longer copies the clock muxes, and the scan clock's delay ahead of the hclk
mux is chosen from a measurement in the clock-tree stage.

Open weaknesses
===============

* The queue-full and overwritten-block losses can't be produced at the ports
  with the design's rates. They and the entry rule after a loss are checked
  in the reference model and in unit simulation only. The resume skip is
  reached in the testbench only with clk_core slowed to 4 ns.
* The rate margin is small: 1,831 crossings per 1,000 cycles against 1,800.
* The SRAM views are typical only, so every figure that rests on the SRAMs'
  timing at SS and FF, or on their power, is an estimate.
* The scan clock is balanced on estimated wires. The routed gap between the
  clk_core and hclk groups in shift mode came out 30 ps from the estimate
  (run 015), inside every bar.
* Peak current, dynamic drop and electromigration have not been analysed.
* The timing model was compared with flat timing at SS and FF, not at TT,
  and was not read in another timer.
