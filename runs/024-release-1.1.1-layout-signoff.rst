Release 1.1.1 layout and its whole sign-off
===========================================

Two more layouts followed run 023, each from a fix that its predecessor's figures called for, and the second
of them is the release layout. Both were built with ``make rev1.1.1-layout`` in the build folder of run 023,
which kept the 1.0, 1.1 and 1.1.1 placements, and judged with ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record``.

Third layout (5ccc694): output drivers kept
-------------------------------------------

The drivers of the 181 output ports were kept from the repairs (run 023). All 131 ``ts_`` ports were again driven
by their BUFx2, and the flow gave setup +54.3 ps in func and +321.2 ps in shift, hold +10.4 ps, 1,846 recorded
hold cells. A copy of the layout in a scratch folder and the one in ``build/rev1.1.1/`` gave the same DEF
(sha256 25d6cad9...), so the layout repeats at the pinned thread count. The sign-off was stopped at 1,200 s,
after this failure, since it needed a new layout::

  FAIL  electrical   12 of 13 items passed, 1190 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

Lock, size, structure, bench, design, coverage, equivalence, frozen, placement, crossings, grid, RTL, LVS,
parasitics, slack and corners had passed. The placement buffers no port that the functional constraints hold
constant, and they hold scan_in low, so no scan_in port had a buffer of its own. In 1.0, 1.1 and the second
1.1.1 layout, the repairs had put a hold or slew buffer on every scan_in net; after this reorder scan_in[2]
drove the SI pin of its first flop alone. The reorder now puts a BUFx2 at each scan_in pin once the chains are
traced (97a4fc5).

Release layout (97a4fc5)
------------------------

The reorder buffered all 16 scan inputs (``scan reorder: buffered 16 scan inputs at their pins``), and the
flow gave setup +41.4 ps in func and +473.5 ps in shift, hold +10.8 ps, and 1,888 recorded hold cells (975
and 349 after the tree, 421 after global route, 114 and 29 after detailed route). The whole sign-off took 48
minutes and failed on one check::

  PASS  frozen       4 of 4 items passed, 634 s
  PASS  electrical   13 of 13 items passed, 1190 s
  PASS  slack        42 of 42 items passed, 1207 s
  FAIL  gatesim      16 of 24 items passed, 2024 s
          fail final/test=reset_core: fails from seed1: BENCH FAIL t=3907678 core=3908 reset 0: events differ
          from the model: block 22: event 800000000002c5 missing, ...
  PASS  drc          3 of 3 items passed, 2886 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL drava_trg-1.1.1 (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt,
  levels, faults, record
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The eight failing runs are those that start from the simulator's random state of seed 1, one for each test;
the runs from seeds 2 and 3, from all ones and on the synthesized netlist passed. In each, one event is missing
in the first stretch after power-up and reset, and every event matches after each later reset of the same
run. The compiled models of the run, started by hand, showed:

==========================================  ====================================
Model, test ``reset_core``                  Seeds that fail
==========================================  ====================================
1.1.1 final netlist                         1 of seeds 1 to 20
1.1.1 synthesized netlist                   none of 1 and 9 to 16
Second 1.1.1 layout (run 023)               none of 1 to 12
RTL                                         48 of seeds 1 to 60 (``workload``
                                            and ``ahb``: none of 1 to 30)
1.1.1 final netlist, all zeros, all ones    none
==========================================  ====================================

The RTL from seed 48 misses the very event that the final netlist misses from seed 1 (block 22, event
800000000002c5), and each netlist draws other start values from a seed. Probes in a copy of the RTL bench,
outside the repository, found the cause. The bench's ``power_up`` holds both reset pins low for 6 clk_core
cycles (1.7 hclk cycles), where *Drava-TRG integration* asks at least four hclk cycles. ``u_cfg_sync.request``
is cleared only at an hclk edge with both resets asserted, and the bus-side synchronizer can start
deasserted, so with seed 48 the clear comes at 10.4 ns. The core leaves reset at about 11 ns while the request
synchronizer still carries the power-up 1, takes the power-up ``bundle`` (ENABLE 1, both edges off) and arms
with no COMMIT. The bench's first COMMIT then finds an armed core, which resumes at block 24 instead of
starting the catch-up at block 0, so the events of blocks 0 to 23 are lost::

  CFGH t=10434 rst_ahb=1 core_reset_ahb=1 ... request=1 ... bundle=4eedc527532
  CFGC t=11500 rst_core=0 request=0 request_core=1 ack=0 capture=1
  CFGC t=12500 rst_core=0 ... load_pending=1 cfg_bundle=4eedc527532

In copies, a ``power_up`` that waits 5 hclk cycles, or an RTL that clears ``bundle`` with ``request``, passed
``reset_core`` from seeds 1 to 100, and the RTL change passed every bench run from seed 48. The gate-level
failure was not probed the same way; it shows the same missing event. Neither the locked testbench nor the RTL
may change in release 1.1.1, so the eight runs stand in ``tb/pending`` and the sign-off of 1.1.1 ends in
SIGNOFF OPEN. The run wrote its 15 figures to ``runs/signoff.csv``, which this record commits.

==========================================  ======================  ======================
Figure                                      1.1                     1.1.1 (this run)
==========================================  ======================  ======================
Scan-shift hold cells (class of run 016)    6,581 (run 016)         158
Recorded hold cells, share of cell area     8,420, 4.67%            1,888, 1.19%
Standard-cell power at SS, hold cells       14.614, 0.399 mW        14.536, 0.297 mW
Setup WNS func at SS, TNS                   +60.8 ps, 0             +58.1 ps, 0
Setup and recovery WNS shift at SS          +625.1 ps               +495.9 ps
Hold WNS at FF, SS                          +13.8, +34.2 ps         +9.7, +28.9 ps
Mean clk_core arrival SS, FF                283.9, 192.1 ps         270.9, 183.4 ps
Mean hclk arrival SS, FF                    149.5, 99.0 ps          152.5, 101.6 ps
clk_core insertion, skew (own check)        312.4, 22.9 ps          301.6, 23.1 ps
SLVT share of cells                         4.90%                   5.55%
Placed cells, cell area                     73,656, 10,869.8 um2    66,374, 10,520.3 um2
Utilization placed, at sign-off             54.5%, 56.0%            54.5%, 55.2%
Wire length                                 600,287 um              598,187 um
Scan wire, cells on the links               37,538.8 um, 6,724      52,569.2 um, 293
Static IR drop, VDD at SS                   2.15%                   1.84%
DRC, LVS, router violations                 0, pass, 0              0, pass, 0
==========================================  ======================  ======================

Standard-cell power is the sign-off's power table less the SRAMs (``make cell-power``), and the hold cells'
part is that of the recorded cells. ``make hold-classes`` gave ingest to the bank write pins 1,014, SRAM
address and enables 46, scan shift 158, reset paths 0, crossing paths 107 and other 563. ``make
compare-arrivals`` passed, every mean within 15 ps of 1.1's (the SRAMs' clk_core mean 13.5 ps earlier at
SS). ``make compare-models`` paired every pin and all 717 functional arcs and listed the 68 shift-mode arcs
whose senses differ; *Drava-TRG integration* gives its table.

``make chain-links`` on this layout found 362 links that part above the sibling leaves (1.1: 7,603), with 142
hold cells on them. Measured on this layout, the placement estimate was up to 10.9 ps optimistic near zero
slack against its 10 ps margin, and the flow's own extraction up to 8.9 ps over every endpoint against 7 ps.
Hold still met at sign-off with +9.7 ps at FF.

What was not run
----------------

The run under the release bars, from a clean checkout, is run 025, and it fails on the open bench runs alone. The timing model was compared with 1.1's at SS, TT and FF, but
the chip-level effect of the differences was not analysed.
