Releases 1.2 and 2.2: the catch-up scan at an odd write point, new layouts and their sign-off
==============================================================================================

The catch-up scan of 1.1.1 and 2.1 took whole extrema entries only. With the sample stream held still after
4m + 2 or 4m + 3 valid words, block 2m was complete but its entry was not, so the scan waited for block
2m + 1 and the event of block 2m never left while the stream stood still. The RTL of both grades now tests
that block alone from the ingest's block register (``eco/rev1.2/search.patch``, ``eco/rev2.2/search.patch``).
REVISION reads 0x0000_0102 and 0x0000_0202. The build folder was empty at the start, so the 1.0, 1.1,
1.1.1 and 2.0 layouts were rebuilt first: each matched its hashes, and so did the 2.1 ECO.

Testbench
---------

The bench run ``test=stream_stop`` arms over a record with one rising crossing in every block after the
stream stopped at 1,170, 535, 2 and 7 words (W = 585, 267, 1 and 3), at 800 and 601 words as controls, and
twice more with a COMMIT while armed that makes the scan resume into the stopped stream (W = 901 and 851).
It requires every event below W, with the catch-up flag and as the model gives it, within
ceil(W / 1.8) + a quarter of that + 40 cycles after BUSY reads 0, and then the live events from W on
without the flag once the stream moves again. ``make test-stream-stop`` (four-state simulation):

==========================  =======  =======  =======  =======
Part                        1.1.1    2.1      1.2      2.2
==========================  =======  =======  =======  =======
4m + 2, W = 585             FAIL     FAIL     pass     pass
4m + 3, W = 267             FAIL     FAIL     pass     pass
4m + 2, W = 1               FAIL     FAIL     pass     pass
4m + 3, W = 3               FAIL     FAIL     pass     pass
4m, W = 400                 pass     pass     pass     pass
4m + 1, W = 300             pass     pass     pass     pass
Resumed, W = 901            FAIL     FAIL     pass     pass
Resumed, W = 851            FAIL     FAIL     pass     pass
==========================  =======  =======  =======  =======

The first failure on 1.1.1 reads ``by edge 1716, 446 cycles after BUSY read 0: block 584: event
6000000000490b missing``. Verilator gave the same verdicts and event words. On 1.1.1 and 2.1 the restart
also showed the event of block W with the catch-up flag, a hand-over one block late. On 1.2 and 2.2 the
last event of W = 585 left 289 and 284 cycles after BUSY read 0, within the bound of 446.

The sign-off allows twelve bench runs, so the descriptions of 1.2 and 2.2 run ``stream_stop`` after
``levels`` in one run (``+test=levels +then=stream_stop``), which passes on 1.2 and 2.2 and fails on 1.1.1
and 2.1.

The 2.2 search equals the 1.2 search cycle by cycle in the 12 runs of the 1.2 bench (``make
rev2.2-compare``, 24 runs in four-state simulation and Verilator, 0 failed), and the 2.1 search fails that
comparison (``make test-rev2.2-compare``). The
cycle model now takes the half entry, and ``make model`` requires that a scan over a stopped stream
searches every block below W at ten write points, while ``--whole-entries`` fails that check at 267 and
1,041 blocks. The random run passed seeds 1 to 1,000 in four-state simulation on 2.2 (399 s) and on 1.2
(286 s).

Layouts
-------

``make rev2.2-layout`` ran the 2.2 sources through the 2.0 flow with its pins, and ``make rev1.2-layout``
the 1.2 sources through the 1.1.1 flow with its pins, each with 8 threads in about 6 minutes, with
``eco/rev1.2/layout.sha256`` and ``eco/rev2.2/layout.sha256`` written from the results. The first 1.2
layout was made before both grades held the half take back in the cycle after a load; that RTL change
was laid out again from an empty folder. The flow's own final report against the layouts they replace:

=========================  ==================  ==================  ==================  ==================
Final report of the flow   1.1.1               1.2                 2.0                 2.2
=========================  ==================  ==================  ==================  ==================
Setup func                 +41.4 ps            +64.5 ps            +37.3 ps            +30.5 ps
Setup shift                +473.5 ps           +515.8 ps           +412.0 ps           +365.3 ps
Hold                       +10.8 ps            +10.4 ps            +9.5 ps             +10.4 ps
Cells, hold cells          66,222, 2,239       66,902, 2,038       72,183, 2,649       70,210, 2,364
=========================  ==================  ==================  ==================  ==================

Whole sign-offs
---------------

A first 2.2 run stopped on the design check, ``bench/runs: 13 runs (at most 12)``, which led to the
``+then`` run above. ``make signoff RELEASE=2.2 SIGNOFF_FLAGS=--record`` on 6cda60e (50 minutes, out folder
``full-2.2``) and ``make signoff RELEASE=1.2 SIGNOFF_FLAGS=--record`` on 6cda60e (66 minutes, beside the 2.2 reports and seed sweeps, out
folder ``full-1.2``), one after the other:

::

  SIGNOFF PASS drava_trg-2.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  drava_trg-2.2: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS
  SIGNOFF FAIL drava_trg-1.2 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
        fail slew/func/SS: 4 pins over; worst u_retire.g_slot[10].info_stored[129]$_DFF_P_/SI 0.4338 ns (at most 0.32)
  drava_trg-1.2: SIGNOFF FAIL, own checks PASS, floorplan check PASS, view checks PASS

The four nets over the slew limit are scan inputs (two ``SI`` pins of retirement flops, one of the loss
count and one scan_in buffer), in both modes at SS and one at TT. The flow's repairs hold 10% of each
limit in hand but do not see these nets at sign-off's slew, and no ECO was run on the routed 1.2 database
in this run. Release 1.2 is therefore not signed off, and ``make signoff`` signs off 1.1.1 and 2.2.

==================================  ===================  ===================
Figure                              1.2 (full-1.2)       2.2 (full-2.2)
==================================  ===================  ===================
Setup func at SS and TT             +71.3, +258.1 ps     +41.5, +119.9 ps
Setup shift at SS                   +543.3 ps            +382.7 ps
Hold at FF and SS                   +10.1, +27.3 ps      +10.3, +25.0 ps
Clock-pin slew at TT                34.3 ps              30.6 ps
Cells synthesized, at sign-off      58,338, 67,053       61,679, 70,370
Cell area, wire                     10,494 um2,          11,066 um2,
                                    608,630 um           650,156 um
Static drop, VDD and VSS            2.08%, 1.87%         2.04%, 1.85%
Power on the workload at SS         70.46 mW             89.92 mW
Latency, crossings per 1,000        17, 1,831            18, 1,833
Line and branch coverage            98.2%, 97.7%         98.6%, 97.7%
Mutants, all and control            29/30, 19/20         29/30, 18/20
==================================  ===================  ===================

Mutants: 29 of 30 caught in 2.2, 18 of 20 control. The survivors are those of 2.1: the queue term of
``drained`` (covered by the assertion ``drained_queue``), ``capture`` inverted as the load condition of
``cfg_bundle`` and the core reset no longer clearing ``acknowledge`` (covered by the bound checker, which
passes on the 2.2 sources, ``tests/mutant_cover/cfg_sync_checks.sh``). Seed 8 catches the ring-edge
mutant on the 2.2 sources as on 2.1. In 1.2 the drained-queue term survives as well, and one control mutant: bit 33 of ``scan_entry`` stuck at 1
in the hand-over branch, which only a scan past 2^34 blocks could reach. It is listed in the README.

Own reports
-----------

On 2.2 (parasitics of ``full-2.2``): the own clock check read 304.7 ps of insertion and 25.2 ps of skew;
``make offsets`` wrote ``doc/clock_offsets_2.2.rst`` with no offset scheduled and the grant class a
candidate at +37.8 ps; ``make hold-classes`` counted 2,002 hold cells, 1.27% of the cell area (751 ingest
write, 65 SRAM address, 373 scan shift, 0 reset, 149 crossing, 664 other); ``make chain-links`` found 422
links parting above sibling leaves with 359 cells on them, every link at +10.3 ps or more of hold at FF;
``make cell-power`` gave 20.446 mW in the standard cells, 0.379 mW in the hold cells; ``make scan-wire``
15 chains of 913 flops and one of 374, 53,400 um of scan wire; ``make arrivals`` mean clk_core register
arrivals of 275.3 ps at SS and 188.0 ps at FF, hclk 154.1 ps at SS. On 1.2 the own clock check read
306.4 ps and 28.9 ps, and the other reports were not run.

The own comparison of the timing models of 1.2 against 1.1.1 pairs every pin and arc of the six models
and passes. That of 2.2 against 2.1 pairs every functional pin and arc (385 pins, 717 arcs) and fails in
shift mode on 2 arcs from ``rst_ahb_n`` to ``ahb_hresp`` that only the 2.2 netlist has. They stand in
``signoff/pending``.

CI
--

``.ci/run`` on a fresh clone of 4914d96 with an empty HOME ran beside nothing else. Each full sign-off
part (lock, design, bench, coverage, mutants) of 2.2, 1.2 and 1.1.1 took 6 to 9 minutes at 12 jobs. The
run passed in 35 minutes 42 seconds.

Not run
-------

The power-up reset-order grid was not run on 2.2, whose crossing is that of 2.1, and the bench from
random start states (``make bench-seeds``) was not run on 1.2. No NUM_ENGINES = 1 build was simulated. A
whole release run from a clean checkout was not made for 1.2 and 2.2.
