Release 2.0 first full pass
===========================

The frozen 2.0 RTL (032fab1) went through scan, the clock tree, hold repair, routing, the final stage, GDS
and the views, and one whole ``make signoff RELEASE=2.0`` ran on it in both modes at every corner (flow at
6ee218e, layout byte for byte that of run 029, 36 minutes). The frozen outline is the provisional one of
run 029, so the layout did not move.

::

  SIGNOFF FAIL drava_trg-2.0 (not signed off): 27 passed; failed: electrical, record; not applicable:
  frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

Figures
-------

====================================  ====================================================================
Item                                  Run 030
====================================  ====================================================================
Setup, func (SS, TT, FF)              +48.2 ps (``u_retire.retire_credit[2]`` to ``u_queue.head[112]``),
                                      +190.7 ps, +228.1 ps; TNS 0
Setup, shift (SS, TT, FF)             +7.06 ns, +7.33 ns, +7.48 ns; recovery +544.8 ps at SS
Hold, both modes (FF, TT, SS)         +10.2 ps, +15.5 ps, +27.2 ps
Output setup and hold, event port     +74.2 ps at SS, +44.8 ps at FF
clk_core insertion, skew              300.1 ps at SS to the latest sink, 28.6 ps (own clock check)
Clock offsets                         none taken, since no placed path needed one
Hold cells                            1,512 recorded, 105.3 um2, 0.94% of cell area
Flavours                              LVT 11.3%, RVT 79.2%, SLVT 9.4% of 70,859 cells
Cells                                 62,067 synthesized, 70,859 at sign-off; cell area 11,145.9 um2
Outline                               core 255.474 x 170.370 um (43,525.1 um2), die 257.634 x 172.530 um
                                      (44,449.6 um2), utilization 55.1%
IR drop                               16.1 mV, 2.56% at SS
DRC, LVS, router violations           0, pass, 0 (the global route's overflow was not kept)
Power on the workload                 89.4 mW at SS, 69.4 mW of it in the SRAMs
Latency, rate                         18 cycles, 1,831 crossings per 1,000 cycles
====================================  ====================================================================

Misses
------

Electrical: two scan inputs were over the slew limit at SS in both modes, 0.356 ns at
``u_retire.g_slot[11].samples_stored[117]/SI`` and 0.329 ns at ``u_retire.g_slot[0].info_stored[14]/SI``,
against 0.32 ns. Each is the first flop of a chain after the reorder, 222 and 289 um from the BUFx2 that the
reorder puts at its scan_in pin. Both modes hold the scan inputs by case analysis, so the flow's design
repair saw no transition on those nets. The fix is to free ``scan_in*`` for the design repair, as
``scan_en`` and ``scan_mode`` already are.

Record: ``runs/signoff.csv`` had no row for ``drava_trg-2.0``, which a ``--record`` run writes.

Flavours: synthesis mapped 88% of the cells to LVT, and the timing-driven global placement, whose sizing
may take any flavour that the repairs may take, turned 52,000 of them into RVT. The layout was therefore
79% RVT, against the plan's LVT by default. The fix is to bar RVT in the repairs again and to keep the
hold delay cells out of every design repair, which with RVT barred had taken an HB1 cell as the scan_clk
buffer (run 029).

Worst paths: the worst setup path at SS runs from retirement's credit through the arbiter's request and
grant into the queue head (+48.2 ps), the loop that the plan expected to be the hardest. The worst hold
path at FF is a scan link in an engine (+10.2 ps), at the hold margin. Neither calls for an RTL change.

What failed or went unchecked
-----------------------------

The two misses above. No RTL change followed from this run. ``make offsets`` and the other reports that
read a whole sign-off run were not run on it.
