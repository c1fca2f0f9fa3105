Release 2.0 trial netlist
=========================

The 2.0 RTL is the 1.1 RTL with ``eco/rev2.0/retire.patch``, ``front.patch`` and ``revision.patch``
(032fab1), laid out by the 2.0 flow at 2da3515 (``make rev2.0-place``, then ``make rev2.0-layout``, in
``build/rev2.0``). The baseline of run 028 showed that the 1.1 RTL already places at 0.8 ns once synthesis
targets the period, so the RTL changes aim at margin before repair, where the worst endpoints of run 028
lay, and not at a failing placement.

RTL changes
-----------

==========================================  ===============================================  ==================
Change                                      Endpoints it served, worst before repair         Cycles
==========================================  ===============================================  ==================
Retirement: first firing, holdoff carry     ``hold_*``, ``straddle_*``: -34 to -1 ps         none
and next holdoff state for every outcome,   (run 028) to +25 to +45 ps
the comparison selects
Retirement: both candidates fetched ahead   ``straddle_prior`` +11 to +22 ps                 none
of the lane choice, one-hot first firing
Retirement: n and d formed in a new stage   ``recip_single``, ``recip_triple`` -22 ps to     +1 (18 in all)
ahead of the reciprocal table               the new ``recip_part`` +19 ps
Search: scan pointer's relations to the     ``scan_entry`` +32 to +75 to +89 ps,             none
write point registered a cycle ahead        ``live_next`` +33 to +68 to +85 ps
Search: extrema read address in a register  macro ``addr_in`` +53 to +86 to +137 ps          none
of its own
Ring: block number from a borrow            ``data_cand`` -44 ps (RVT run) and +8 ps to the  none
                                            new registers' +87 ps
Ingest: word extrema from registered        ``a_min``, ``a_max`` -17 ps to +109 ps           none
quarter extrema
==========================================  ===============================================  ==================

These figures come from global placements of the 1.x floorplan with each change applied alone, one run each. Logic that no
change touched moved by 30 to 40 ps between such runs, because synthesis relaxes every path until its own
estimate just meets 800 ps, so no gain under about 40 ps is established by them. The grant with the
queue-head update is unchanged: it kept +24 to +57 ps before repair in every run.

The testbench passes all 12 runs on the 2.0 RTL at 0.8 ns (``signoff run signoff/drava_trg-2.0.toml --only
bench``), with ``bench_latency_cycles`` = 18 and ``bench_crossings_per_kcycle`` = 1,831. Its only 2.0 change is
the expected REVISION value. ``make rev2.0-compare`` runs retirement, search, ring and ingest beside their
1.1 units in every testbench run, in four-state simulation and in Verilator: 24 of 24 runs pass for each.
Retirement's events are declared one cycle late, and its empty flag as the 1.1 flag with no event in the last
two stages at the edge before. Search equals its 1.1 unit only for inputs that ingest gives it (the block
counter steps by one, ``blk_valid`` never high two cycles in a row), which the comparison's inputs are. The
sign-off's coverage passed (3 of 3 items) and its mutants passed (2 of 2 items) with two survivors:

* ``u_search.drained``: ``q_count == 6'd0`` stuck at 1. The term is redundant, as the RTL's assertion
  ``drained_queue`` states.
* ``u_ring.address_at_edge``: one bit of the candidate block inverted in the test for a block at exactly the
  overwrite edge. The ports cannot bring a candidate there at the design's rates, as for every overwritten
  block loss.

``make bench-seeds SEEDS_DESIGN=eco/rev2.0/design.json`` passed all 530 runs from random start states
(``reset_core`` from seeds 1 to 200, every other run from 1 to 30). An assertion fired before the core reset
could act in 92 of the 200 and in 16 of each 30, against 37 and 7 on the 1.1.1 RTL, since the 2.0 RTL has
more assertions that a random start can violate. The sweep counts these apart.

The first RTL of the search carried assertions of its precomputed values that failed from the all-zero start
of Verilator, before reset acts. Those that no valid bit gates (the stepped counts and the scan flags) were
taken out, since the unit comparison checks the outputs every cycle.

Flow and placement
------------------

The 2.0 flow bars RVT in synthesis, so that the netlist maps to LVT, and lets the repairs take RVT buffers as
in 1.x. With RVT barred in every repair (first layouts, not kept), the slew repair put an HB1 delay cell ahead
of the core clock mux on scan_clk (188 ps, 261 ps of slew), the clk_core tree came 165 ps behind the hclk tree
in shift mode, and the shift hold repair after routing padded the D pins of ``u_cfg_sync.cfg_bundle`` by about
360 ps. Func setup then failed by 170 ps on the core reset's path into the same pins:

::

  u_reset_sync_core.u_sync_second/CLK   285.03
  ...                                    783.37  fanout5910/Y
  _084978_/Y (AO32x1)                    830.94
  hold15890 ... hold16270 (5 HB cells)  1190.85
  required                              1020.91   slack -170.01 (VIOLATED)

Same flow settings, before and after the RTL changes (the REVISION-only sources in a scratch folder):

==========================  ========================  ========================
2.0 flow                    REVISION only             2.0 RTL
==========================  ========================  ========================
Synthesized cells           59,094                    62,077 (14,072 registers)
Global placement WNS        -47.0 ps, 20 failing      -0.6 ps, 1 failing
Endpoints under 100 ps      1,221                     971
Placed WNS func at SS       +67.5 ps, TNS 0           +78.8 ps, TNS 0
Placed endpoints < 100 ps   340                       73
Placed cells, SLVT          66,342, 12.5%             68,556, 11.9%
Placed WNS shift            +455.8 ps                 +522.4 ps
==========================  ========================  ========================

The 2.0 placement by unit (``make rev2.0-place``, ``build/rev2.0/place/placed_endpoints.tsv``):

=================  =========  ==========  ============  ============
Unit               Endpoints  Under 0 ps  Under 100 ps  Worst (ps)
=================  =========  ==========  ============  ============
retirement         7,905      0           40            +78.8
queue              1,233      0           31            +78.9
search             474        0           2             +80.3
ingest             481        0           0             +131.9
arbiter            72         0           0             +129.1
ring               2,050      0           0             +141.6
engines            2,436      0           0             +115.9
extrema memory     149        0           0             +163.3
event port         131        0           0             +102.8
=================  =========  ==========  ============  ============

The worst path of each rate loop after repair: grant with the queue-head update +83.1 ps, catch-up scan
pointer +103.8 ps, in-order resolution +78.8 ps, holdoff +146.2 ps, extrema read address +163.3 ps.

The provisional outline, sized by the floorplan at 53% of the synthesized netlist plus 10%, is a core of
255.474 x 170.370 um (3:2, 1.4995), and the 1.1 pins keep their edges and order, scaled by 1.0143 along
the west and east edges and 1.0145 along the south and north edges. The floorplan check passes (54.6% placed). The placed grid drops 17.26 mV on VDD
(2.74%) and 11.96 mV on VSS (1.90%) at SS with the SRAMs at 3.75 and 1.875 mW and the cells at about
19 mW (``make ir-placed``), within 3%. The placement picture is ``doc/placement_2.0.png``.

Through GDS
-----------

``make rev2.0-layout`` then took the same placement through the tree, routing and the final stage in the
flow's own extraction: func setup +36.8 ps at SS, hold +10.3 ps in both modes, shift setup +525.3 ps, no
router violation, 70,700 cells, SLVT 9.4%, 1,716 hold cells (1.1% of cell area). No sign-off ran on it.

What was not run
----------------

No whole sign-off, gatesim or own check of the 2.0 layout ran here. The RTL changes were timed on single
runs, so their separate gains are within the placement's noise. Search matches its 1.1 unit only for the
inputs that ingest gives it, and a free random stimulus of the search alone was not run. The IR drop at
placement takes the cells' power from an input activity of 1.0, not from the testbench's workload.
