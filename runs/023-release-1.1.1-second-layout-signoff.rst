Whole sign-off of the second 1.1.1 layout, and its timing model against 1.1
===========================================================================

The sign-off of the second 1.1.1 layout (run 022) had been cut off with the machine. On a new machine, with
``build/`` an empty link, this run rebuilt everything at c5eb042 in the background at the pinned thread
counts::

  make eco                   # 1.0 layout from synthesis, then the 1.1 ECO
  make rev1.1.1-layout       # the 1.1.1 layout of cb55874's flow
  make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

``make eco`` printed the four checksum lines, so the 1.0 and 1.1 DEF and GDS were again byte for byte the
released ones::

  base 1.0: drava_trg.def: OK
  base 1.0: drava_trg.gds: OK
  eco 1.1: drava_trg.def: OK
  eco 1.1: drava_trg.gds: OK

The 1.1.1 layout gave the figures of run 022 again (1,857 recorded hold cells, flow setup +39.8 ps func and
+324.9 ps shift, hold +10.3 ps). The whole sign-off passed in 53 minutes, and so did the own checks, the
floorplan check and the checks of the views::

  PASS  frozen       4 of 4 items passed, 632 s
  PASS  electrical   13 of 13 items passed, 1186 s
  PASS  slack        42 of 42 items passed, 1203 s
  PASS  drc          3 of 3 items passed, 3132 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS drava_trg-1.1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The run wrote these figures, which were not committed, since a later layout replaced this one (below)::

  figures: bench_crossings_per_kcycle=1831 bench_latency_cycles=17 synth_cells=57834 die_area_um2=43199
  core_area_um2=42288 cell_area_um2=10503 wire_length_um=6.008e+05 power_mw=70.263 period_ns=1
  setup_slack_ns=0.048476 hold_slack_ns=0.010117 timed_endpoints=56588 exceptions=17 excepted_endpoints=210
  max_delays_ns=0.7

Figures against the targets
---------------------------

==========================================  ======================  ======================
Figure                                      1.1 (runs 016, 019)     Second 1.1.1 layout
==========================================  ======================  ======================
Scan-shift hold cells (class of run 016)    6,581                   172
Recorded hold cells, share of cell area     8,420, 4.67%            1,857, 1.18%
Standard-cell power at SS, hold cells       14.614 mW, 0.399 mW     14.414 mW, 0.285 mW
Setup WNS func at SS                        +60.8 ps                +48.5 ps
Hold WNS at FF, SS                          +13.8, +34.2 ps         +10.1, +26.3 ps
Mean clk_core arrival SS, FF                283.9, 192.1 ps         271.2, 183.7 ps
Mean hclk arrival SS, FF                    149.5, 99.0 ps          152.0, 101.3 ps
Static IR drop, VDD                         2.15% at SS             1.89% at SS
Scan wire, cells on the links               37,538.8 um, 6,724      52,562.8 um, 238
==========================================  ======================  ======================

The 1.1 power comes from the parasitics and power checks of the 1.1 sign-off configuration, run on the
rebuilt 1.1 layout in an out folder of their own (``--only parasitics,power``, 70.417 mW in all as in runs 018
and 019), and ``make cell-power RELEASE=1.1`` on its table. The 1.1 arrivals come from ``make arrivals
RELEASE=1.1`` with the same parasitics, and equal those measured in the previous session to the digit.

The timing model against 1.1
----------------------------

``make compare-models`` compared the 1.1.1 views with the 1.1 views (``make views RELEASE=1.1``), arc by arc.
The functional models pair every pin and all 717 arcs. Their largest changes were on the ``ts_`` outputs: at SS
the output transition at the interface's 10 fF rose from 65.1 ps to 184.8 ps, and the clock-to-output by
55.5 ps. The final DEF showed why: 57 of the 131 ``ts_`` ports were driven by an HB1xp67 hold cell, where every 1.1
port has its BUFx2. The placement had left all of them BUFx2. The setup repair after the tree, whose last step
sizes every cell for area where the slack allows, had sized them down (3,433 cells resized, 691 down), and
nothing in the flow or the sign-off bars judges the drive of an output at more than the interface's load.

A chip closed with the 1.1 model would see those outputs three times slower, and more so on a longer wire, so
this layout was not taken further. The layouts of run 024 keep the drivers of the output ports as the
placement made them (5ccc694).

The shift-mode models also differ in their arc set: the rst_ahb_n to AHB output arcs, which exist only in
shift mode, where scan_mode makes the reset pin drive the AHB reset directly, have other senses in the new
netlist (32 ahb_hrdata and ahb_hreadyout arcs gain a negative-unate arc, ahb_hresp loses one). The comparison
stopped at the first such difference until a6e4475, which lists them all and compares the shared arcs too.

The clock check on 1.0 and 1.1
------------------------------

With the via resistance set again after reading the database (a8796f9), the own clock check reads one figure
on both layouts, where it had read 312.4 ps on 1.0 and 301.7 ps on 1.1::

  make check-clock-tree RELEASE=1.0     clock_insertion_ps 312.4 at u_ring.bank_we[7]$_SDFF_PP0_/CLK
  make check-clock-tree RELEASE=1.1     clock_insertion_ps 312.4 at u_ring.bank_we[7]$_SDFF_PP0_/CLK

Read with the sign-off's SS parasitics of the 1.1 layout in place of its own extraction
(``CLOCK_SPEF=<out folder>/parasitics/SS.spef``), the check gives 315.7 ps at the same sink, so 312.4 ps is
the figure that agrees with the sign-off's parasitics, 3.3 ps under them. The 301.7 ps came from an
extraction that took every via as a short.

What was not run
----------------

Nothing of this layout beyond the whole sign-off and the reports above. The worst shift-mode setup path of
1.0 and 1.1 (+625.1 ps at SS) was not traced; in this layout the sign-off names an AHB input path at
+7,205.6 ps as the worst.
