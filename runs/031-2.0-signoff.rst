Release 2.0 sign-off
====================

The second full pass of 2.0 takes the frozen RTL of 032fab1 and the flow of 38f04f5, which keeps the layout
LVT by default and lets the design repair see the scan inputs (run 030, Misses). ``make rev2.0-place
rev2.0-layout`` took 5.5 minutes on 8 threads, and ``make signoff RELEASE=2.0 SIGNOFF_FLAGS=--record``
40 minutes. It wrote the 2.0 rows of ``runs/signoff.csv``.

::

  SIGNOFF PASS drava_trg-2.0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

What changed
------------

Timing-driven global placement sizes cells with every flavour that the repairs may take, so with RVT
allowed it had turned 52,000 of synthesis's LVT cells into RVT. RVT is barred in every 2.0 repair again.
``flow/release_stage.tcl`` now bars the cells of ``release_repair_dont_use`` for each design repair alone, and
2.0 lists the HB delay cells there, so that the repair at global route, where they are free for the hold
repair, cannot take one as the scan_clk buffer. The scan inputs are freed from their case analysis for the
design repair, which buffered 14 nets at global route, the two scan_in links of run 030 among them. The
1.1.1 layout, rebuilt from its floorplan with the changed driver, kept its DEF and GDS byte for byte
(04087fb9..., b92ee3cf...).

=======================================  ============================  ============================
Item                                     Run 030                       Run 031
=======================================  ============================  ============================
Setup, func, SS / TT / FF                +48.2 / +190.7 / +228.1 ps    +32.9 / +120.8 / +143.6 ps
Worst setup path at SS                   credit to the queue head      ``smp_valid`` to
                                                                       ``u_ingest.in_valid``
Setup and recovery, shift, SS            +7.06 ns, +544.8 ps           +7.07 ns, +429.5 ps
Hold, FF / TT / SS (both modes)          +10.2 / +15.5 / +27.2 ps      +6.7 / +15.8 / +27.8 ps
Worst hold path at FF                    engine scan link              ``u_ring.pair_addr[29]`` to
                                                                       bank 7 ``addr_in[5]``
Event port output setup at SS            +74.2 ps                      +81.7 ps
Slew over the limit                      2 scan inputs                 none
clk_core insertion, skew (own check)     300.1 ps, 28.6 ps             311.3 ps, 27.5 ps
Ring group against the register tree     7.0 ps apart                  5.5 ps apart
Clock offsets                            none                          none
Hold cells, share of cell area           1,512, 0.94%                  2,321, 1.44%
LVT, RVT, SLVT                           11.3%, 79.2%, 9.4%            91.1%, 4.8%, 4.2%
Cells at sign-off, cell area             70,859, 11,145.9 um2          72,343, 11,182.5 um2
Utilization, wire length                 55.1%, 652,215 um             55.2%, 667,037 um
IR drop at SS                            16.1 mV, 2.56%                12.4 mV, 1.98%
Power on the workload at SS              89.4 mW                       90.6 mW (SRAMs 69.5 mW)
DRC, LVS, router violations              0, pass, 0                    0, pass, 0
=======================================  ============================  ============================

The placement of this run, which ``doc/placement_2.0.png`` shows, had +99.6 ps of setup at SS with no
failing endpoint (the worst of each unit: retirement +101.3, queue +101.9, search +99.6, ingest +141.6,
arbiter +157.8, ring +163.1, engines +151.0, extrema memory +177.1, event port +100.0 ps), 69,309 cells and
9.8% SLVT, against +78.8 ps and 11.9% at 2da3515 (run 029).

The global route ended with no overflow after four extra iterations, at +3.6 ps of hold and -0.8 ps of
setup in the flow's estimate, which the repair there closed. The flow's own final figures were +37.3 ps of
setup and +9.5 ps of hold. The placed grid's own check at the placement of this run read 2.90% on VDD at an
input activity of 1.0, and the sign-off's drop on the workload 1.98%.

The clock tree reaches its latest sink 11.3 ps after the aim of 300 ps, within the 350 ps limit. No placed
path needed an offset, so none was taken and the offset table has no 2.0 row. The worst hold path at FF
(+6.7 ps) is a bank address pin, whose SRAM view is typical only, so the figure is an estimate. Every
chain shifts (own scan-shift check, 16 chains), and no control output is unknown after reset in the
four-state run (own reset check).

What was not run
----------------

``make offsets``, ``hold-classes``, ``chain-links``, ``cell-power`` and ``compare-models`` were not run on
the 2.0 layout. No release run (``--release``) of 2.0 was made.
