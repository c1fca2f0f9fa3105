Whole sign-off of the release layout
====================================

The layout of run 015 was rebuilt in ``build/`` from 8f1302b (synthesis ran again for the assertions, gave
the same netlist, and every later stage was kept), and the views were built. The whole sign-off then ran
once with ``--record`` (out folder ``full``, 8 jobs, 41 minutes), and the own checks, the floorplan check and
the checks of the views ran on the same layout::

  PASS  slack        42 of 42 items passed, 1188 s
  PASS  clocks       13 of 13 items passed, 2387 s
  PASS  drc           3 of 3 items passed, 2414 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS drava_trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The record check is not applicable in a recording run. The new ``runs/signoff.csv`` was committed with this
record, so a later run of the same layout is compared with it.

Figures
-------

==========================================  ================================================
Figure                                      Run 016
==========================================  ================================================
Setup WNS func at SS, TT, FF                +60.8, +269.2, +301.5 ps, TNS 0
Setup WNS shift at SS                       +625.1 ps
Hold WNS at FF, SS (both modes)             +13.8, +34.2 ps
Clock-pin slew at TT                        34.6 ps
Sign-off clock skew, port skew              53.5 ps (all scan_clk sinks in shift), 41.0 ps
Mean clk_core arrival at SS, TT, FF         284.3, 223.9, 192.2 ps
clk_core insertion, skew (own check)        312.4 ps, 22.9 ps over 13,136 sinks
Hold cells (records), SLVT                  8,420 cells, 4.67% of cell area; 4.90% of cells
Static IR drop                              2.15% (13.6 mV) at SS
Power on the workload at SS                 70.4 mW, 55.8 mW of it in the SRAMs
Synthesized, placed cells                   58,178, 73,656 (694 spares)
Cell area, utilization                      10,869.8 um2, 56.0%
Die                                         253.962 x 170.100 um, 43,198.9 um2
Wire length, vias                           600,159 um, 829,791
DRC, router violations, LVS                 0, 0, pass
Bench                                       1,831 crossings per 1,000 cycles, latency 17
Coverage, mutants                           98.4% lines, 98.0% branches; 29 of 30, 19 of 20
==========================================  ================================================

The two mutants that survive are the queue term of the search's drain condition (review finding F2, made
redundant by the invariant that the assertion ``drained_queue`` checks on every bench run) and bit 33 of
``scan_entry`` stuck at 1 on the hand-over branch, which the scan reloads on every start, so that the bit
reaches no port.

Hold by class
-------------

``make hold-classes`` attributes each recorded hold cell to the class of the worst hold path through it, at
FF in both modes, with this run's parasitics:

================================  =======  ========  =====  =============
Class                             Buffers  Area um2  Share  Worst hold FF
================================  =======  ========  =====  =============
Ingest to the bank write pins     1,053    64.0      0.59%  +13.8 ps
SRAM address and enables          63       3.7       0.03%  +19.7 ps
Scan shift                        6,581    385.0     3.54%  +14.3 ps
Reset paths                       1        0.1       0.00%  +16.4 ps
Crossing paths                    153      12.6      0.12%  +23.6 ps
Other                             569      42.6      0.39%  +18.0 ps
All                               8,420    508.0     4.67%  limit 10%
================================  =======  ========  =====  =============

The worst hold path of the block is ``u_ingest.ent_data[51]`` to the write data of extrema macro 0
(+13.8 ps at FF), and the worst into a ring bank is ``u_ring.pair_wdata[317]`` to bank 4 (+14.5 ps): the
short write paths that the requirements name as the risk at FF. Scan shift takes most of the hold cells,
because each chain link is a flop-to-flop path with no logic. The crossing cells stand on the data pins of
synchronizer first stages, which shift mode times while the scan input is selected.

Offsets and the shift-mode groups
---------------------------------

``make offsets`` regenerated ``doc/clock_offsets.rst`` from this run. Every path class keeps its margin
without an offset (worst setup at SS and hold at FF: grant loop +89.3 and +19.7 ps, bank read +469.0 and
+190.0 ps, ingest to bank write +285.1 and +14.5 ps), so none is scheduled. ``make shift-spread`` gives
the shift-mode gap between the clk_core and hclk groups as -40.7 ps at SS and -8.4 ps at FF, against the
port-register bar of 500 ps.

Views
-----

``make views`` built the abstract, both netlists, the SPEF, six SDC files and six timing models from this
layout in 4.5 minutes. The model agrees with flat timing within 3 ps in every port class (largest
difference -2.5 ps, on scan_out setup at SS).

What was not run
----------------

This run was not a clean checkout: the layout came from run 015's build folder, copied and brought up to
date by make. The clean release run is recorded separately.
