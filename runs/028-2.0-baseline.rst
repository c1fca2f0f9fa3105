Release 2.0 baseline: the 1.1 RTL at 0.8 ns
===========================================

The 1.25 GHz grade starts from the 1.1 RTL, synthesized and placed at 0.8 ns on the 1.x floorplan
(``make rev2.0-baseline`` at bc752ce, in ``build/rev2.0-baseline``). Synthesis, scan flops, the clock gates,
5% OCV, 10% on the SRAMs and 30 ps of clk_core uncertainty are in, under ``constraints/func-2.0.sdc``. Clocks
are ideal until the tree exists. ``make endpoint-slack`` counts the setup slack of every register, SRAM and
output endpoint at SS by unit, twice: after global placement, which no timing repair has touched, and after
detailed placement and its repair.

The baseline meets 0.8 ns at placement. Synthesis at 0.8 ns restructures the paths that the 1.0 layout had
timed at 1.0 ns, and the placement's repair closes the last 44 ps with SLVT cells and sizing:

==========================  ===========================  ===========================
Baseline, 1.1 RTL           Global placement, no repair  Detailed placement
==========================  ===========================  ===========================
WNS func at SS              -44.3 ps                     +86.1 ps
TNS func                    -985.6 ps                    0
Failing endpoints           59 of 14,843                 0
Endpoints under 100 ps      1,295                        63
WNS shift                   (not timed)                  +247.7 ps
Cells                       59,112 synthesized           67,034, 55.0% utilization
SLVT share                  9.1% (synthesis)             15.9%
==========================  ===========================  ===========================

Failing endpoints and the worst slack by unit, global placement:

=================  =========  ==========  ============
Unit               Endpoints  Under 0 ps  Worst (ps)
=================  =========  ==========  ============
retirement         7,437      38          -33.6
ring               2,048      9           -44.3
ingest             441        10          -19.6
search             351        2           -4.7
queue              1,233      0           +29.2
engines            2,436      0           +35.8
arbiter            72         0           +67.3
extrema memory     149        0           +63.5
=================  =========  ==========  ============

The worst path of each loop that sets the rate, global placement and detailed placement:

===================================  =========================================  ===========  ===========
Loop                                 Worst endpoint                             Global       Placed
===================================  =========================================  ===========  ===========
Grant with the queue-head update     ``u_queue.head[75]``                       +37.7 ps     +105.1 ps
Catch-up scan pointer                ``u_search.scan_entry[32]``                -4.7 ps      +89.8 ps
In-order resolution, retirement      ``u_retire.straddle_prior[9]``             -33.6 ps     +86.0 ps
Holdoff count                        ``u_retire.hold_remaining[19]``            +104.0 ps    +147.8 ps
Extrema read address                 ``u_xmem.g_macro[0]`` ``addr_in[4]``       +63.5 ps     +136.2 ps
===================================  =========================================  ===========  ===========

The worst endpoints before repair are the ring's rebuild of the full block number beside the SRAM read
(``u_ring.data_cand[121]``, -44.3 ps), the straddling-pair fetch and holdoff state of retirement
(``straddle_prior``, ``straddle_fired``, ``hold_remaining``) and ingest's word extrema (``a_max``, -19.6 ps).
The queue head behind the grant, which the plan expected to be the hardest loop, has +37.7 ps.

LVT by default
--------------

The 1.x synthesis maps to RVT first. With RVT barred in synthesis alone (the baseline's command with
``SYNTH_DONT_USE`` extended by ``*_ASAP7_75t_R``, in a scratch folder), synthesis maps to LVT and takes SLVT
where its estimate needs it. The same 1.1 RTL then placed at +78.2 ps with 13.4% SLVT and 65,551 cells, and its worst endpoints
before repair were the reciprocal lookup of retirement (``recip_single``, -22.1 ps) and ingest's ``a_min``
(-17.4 ps). The 2.0 flow (``flow/settings-2.0.tcl``) keeps LVT as the default in synthesis and repair, with the
1.1 pins scaled to a provisional outline at 53% of its netlist. With only the REVISION change in the RTL
(``make rev2.0-place`` at bc752ce), it gave:

==========================  ===========================  ===========================
2.0 flow, REVISION only     Global placement, no repair  Detailed placement
==========================  ===========================  ===========================
WNS func at SS              +1.7 ps                      +96.3 ps
Endpoints under 100 ps      903                          1
WNS shift                   (not timed)                  +274.4 ps
Cells                       59,094 synthesized           66,408, 54.5% utilization
SLVT share                  11.0% (synthesis)            17.7%
Core                        252.612 x 168.480 um         (floorplan check PASS)
==========================  ===========================  ===========================

The 1.1.1 layout lost about 50 ps from detailed placement (+108.1 ps) to sign-off (+58.1 ps) at 1.0 ns. The
2.0 RTL work therefore aims at margin before repair in the units above, so that the clock tree and routing
find room without more SLVT, and not at a failing placement.

What was not run
----------------

The 1.0 layout's own endpoint figures at 1.0 ns, which the plan quotes, were not recounted. The 2.0 flow
differs from the baseline in more than the flavour (pins, outline and the 1.1.1 settings), so the two are
compared only in total.
