======================================================
Drava-TRG releases 2.2, 1.2, 2.1, 2.0, 1.1.1, 1.1, 1.0
======================================================

Drava-TRG is the trigger edge finder of one input channel of the 16 GS/s
acquisition ASIC: sixteen 8-bit samples per 1.0 GHz clock into a ring of eight
SRAM banks, a search of the block extrema for level crossings with hysteresis,
two refinement engines that time each crossing to 1/64 sample, and two
time-stamp events per cycle to the acquisition memory controller. It is one
flat ASAP7 block with ten SRAM macros.

Releases 1.2 and 2.2
====================

Releases 1.2 and 2.2 are releases 1.1.1 and 2.1 with one change in the
catch-up scan. Release 1.2 replaces 1.1.1 as the hand-off of the 1.0 GHz
grade, and 2.2 replaces 2.1 as that of the 1.25 GHz grade. With the sample
stream held still at a write point W in the
second block of an extrema entry, the earlier releases kept the event of block
W - 1 until the stream moved again. Releases 1.2 and 2.2 test that block alone
from the ingest's block register, so the scan searches every block below W and
the live search starts at W (*Drava-TRG specification*, sections Catch-up scan
and Releases 1.2 and 2.2). REVISION reads 0x0000_0102 and 0x0000_0202. Both
are new layouts with the ports, pins, pin order, outline, constraints and
reset rules of 1.1.1 and of 2.0 and 2.1, so each replaces its grade's block in
the chip. The timing models, clock arrivals and scan chain lists are new.
The 1.2 layout ends with a scripted slew ECO on its routed database, which
puts 12 repeaters on the 11 scan_in nets longer than 150 um (section The
slew ECO of 1.2).

==============================  ==============================================
Target                          What it builds
==============================  ==============================================
``make rev1.2-layout``          the 1.2 flow layout in ``build/rev1.2/final/``,
                                checked byte for byte against
                                ``eco/rev1.2/routed.sha256``, then its slew
                                ECO (``make rev1.2-eco``) in
                                ``build/rev1.2/eco_slew/``, checked against
                                ``eco/rev1.2/layout.sha256``
``make rev2.2-layout``          the 2.2 layout in ``build/rev2.2/``, checked
                                against ``eco/rev2.2/layout.sha256``
``make views RELEASE=2.2``      the views of a release, here 2.2
``make signoff``                both hand-offs: 1.2 with 1.1.1 rebuilt and
                                checked byte for byte, then 2.2 with 2.0
                                rebuilt and checked, one result line each
``make test-stream-stop``       the bench run that stops the stream at odd
                                write points, required to fail on 1.1.1 and
                                2.1 and to pass on 1.2 and 2.2
==============================  ==============================================

The change
----------

When the scan stands at entry m with the write point at block 2m + 1, no
block ending, no read returning and room in the queue, it tests block 2m from
the ingest's block register with the catch-up flag and the carried last
sample, as the live search would, and hands over with the live search at
block 2m + 1. A bundle that arrives in that hand-over waits for the live take
of block 2m + 1, as at every odd block, so no block is taken twice. Both
grades hold this back in the cycle after a load, because the 2.x arming
limits follow the configuration one cycle late, and so the 2.2 search equals
the 1.2 search cycle by cycle. In 2.2 the hand-over also loads the live step
and its byte flags from the scan entry, since the live take of the odd block
can follow at once. Latency and catch-up rate do not change: 17 and 18
cycles, 1,831 and 1,833 crossings per 1,000 cycles. The RTL is the 1.1 and
2.1 RTL with ``search.patch`` and ``revision.patch`` of ``eco/rev1.2/`` and
``eco/rev2.2/``.

The testbench run ``stream_stop`` stops the stream after 4m + 2 and 4m + 3
words, arms from disarmed and requires every event below W within a bound
derived from the specified rate and latency, and does the same after a scan
resumed by a COMMIT while armed. It fails on 1.1.1 and 2.1 and passes on 1.2
and 2.2 in both simulators (run 038).

The slew ECO of 1.2
-------------------

The first 1.2 layout failed one sign-off check (run 038): the max slew at SS
on four scan_in nets, worst 0.434 ns against 0.32 ns. The scan reorder puts a
BUFx2 at each scan_in pin, and the first flop of a chain can lie across the
core; the router's own delay calculation read 215 ps where the sign-off read
434 ps, so the routing stage's design repair left those nets. The stage
``flow/eco_slew.tcl`` (settings in ``flow/eco_slew_settings.tcl``) reads the
routed and filled 1.2 database, holds every placed cell, puts BUFx4f
repeaters evenly along each scan_in net longer than one 150 um segment (x plus
y), places only them, routes the changed nets incrementally, fills the rows
again and fails on any routing or antenna violation. The segment comes from
the sign-off slews of that layout: nets up to 148 um read at most 146 ps, those
from 242 um on 290 to 434 ps. It added 12 repeaters on 11 nets
(``doc/eco_1_2.png``); the worst slew at SS is now 0.270 ns, and setup and
hold are as before (run 039).

Figures
-------

The whole sign-off runs of runs 039 (1.2, out folder ``full-1.2``) and 038
(2.2, ``full-2.2``) against run 037:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.1.1 (037)
     - 1.2 (039)
     - 2.1 (037)
     - 2.2 (038)
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup func at SS
     - +58.1 ps
     - +71.3 ps
     - +32.9 ps
     - +41.5 ps
   * - Setup shift at SS
     - +495.9 ps
     - +543.3 ps
     - +429.5 ps
     - +382.7 ps
   * - Hold at FF and SS
     - +9.7, +28.9 ps
     - +10.1, +27.3 ps
     - +6.7, +27.8 ps
     - +10.3, +25.0 ps
   * - Worst max slew at SS
     - within limit
     - 0.270 ns
     - within limit
     - within limit
   * - clk_core insertion, skew
     - 301.6, 23.1 ps
     - 306.4, 28.9 ps
     - 311.3, 27.5 ps
     - 304.7, 25.2 ps
   * - Cells synthesized, at sign-off
     - 57,834, 66,374
     - 58,338, 67,065
     - 61,252, 72,343
     - 61,679, 70,370
   * - Static drop, VDD and VSS
     - 1.84%, 1.47%
     - 2.08%, 1.87%
     - 1.98%, 1.86%
     - 2.04%, 1.85%
   * - Power on the workload at SS
     - 70.4 mW
     - 70.5 mW
     - 90.6 mW
     - 89.9 mW
   * - Coverage, lines and branches
     - 98.1%, 97.7%
     - 98.2%, 97.7%
     - 98.6%, 97.6%
     - 98.6%, 97.7%
   * - Mutants, all and control
     - 29/30, 20/20
     - 29/30, 19/20
     - 29/30, 18/20
     - 29/30, 18/20

The power-up reset-order grid passes 516 of 516 points on the 2.2 RTL and
the 7 points of its CI subset on the 2.2 final netlist, and all 530 runs of
the 1.2 bench from random start states of the design pass (run 039).

Known weaknesses
----------------

* The weaknesses of 1.1.1 and of 2.1 stand, among them the two surviving
  control mutants of the 2.1 crossing, which 2.2 shares.
* In 2.2 the grant loop keeps +37.8 ps of setup at SS in the own offset
  report, within the margin at which an offset becomes a candidate. No
  offset is scheduled, since the sign-off met setup with +41.5 ps.
* The own comparison of the timing models of 2.2 against 2.1 fails on two
  shift-mode arcs from ``rst_ahb_n`` to ``ahb_hresp`` that only 2.2 has
  (``signoff/pending``).
* The flow's own 1.2 layout fails the sign-off's max slew check on four
  scan_in nets; the router's delay calculation reads far less slew than the
  sign-off's on such long wires. Only the slew ECO layout is signed off, and
  the ECO picks the scan_in nets alone, by length.
* In 1.2 a control mutant survives, bit 33 of ``scan_entry`` stuck at 1 in
  the hand-over branch, a bit that no bench run reaches.
* Releases 1.2 and 2.2 were signed off by their whole sign-off runs, not yet
  by a release run from a clean checkout.

Release 2.1
===========

Release 2.1 is release 2.0 with a configuration crossing that needs no
overlap of the two reset pins. It replaced 2.0 as the hand-off of the
1.25 GHz grade, until release 2.2. REVISION reads 0x0000_0201, and the ports, pins, outline,
clocks, timing targets and every other function are those of 2.0
(*Drava-TRG specification*, section Release 2.1; *Drava-TRG integration*,
section Release 2.1 resets).

==============================  ==============================================
Target                          What it builds
==============================  ==============================================
``make rev2.1-eco``             the 2.1 ECO on the 2.0 final database in
                                ``build/rev2.1/layout/``, checked byte for
                                byte against ``eco/rev2.1/layout.sha256``
``make views RELEASE=2.1``      the 2.1 views in ``build/rev2.1/views/``
``make signoff RELEASE=2.1``    the 2.1 sign-off, with 2.0 checked byte for
                                byte
==============================  ==============================================

The fault
---------

Releases 1.x and 2.0 need both reset pins low together for t_both (11.9 ns
at 0.8 ns) whenever both are low, at power-up too. With a shorter overlap,
the power-up values of the configuration request and bundle, which have no
reset, can arm the core before the first COMMIT, and a bundle committed
before the resets can load after the core leaves reset. Release 2.1 asks
instead for a minimum pulse on each pin (7.8 ns on ``rst_core_n`` at
power-up, 5.0 ns later, 13.0 ns on ``rst_ahb_n``) and for ``rst_ahb_n`` to
be low, with hclk running, before ``rst_core_n`` first rises.

The design
----------

The request is sent through ``request_sent``, an hclk register loaded with
the next request AND CORE_READY, so it is held low while the bus side sees
the core in reset. The core takes a request only after it has seen the
synchronized request low since its own reset (``request_seen_low``). No
crossing is added. The change takes 2 flops, 4 INV, 5 NAND2 and 2 NOR2 of
the spare group beside the AHB slave, 5 of those gates for REVISION bit 0,
whose select had to be built again from the address decodes. The group
keeps 3 hclk and 3 clk_core flops, 4 INV, 3 NAND2, 6 NOR2, the AO22 and 6
buffers. The RTL is the 2.0 RTL with ``eco/rev2.1/reset_order.patch`` and
``revision.patch``.

The ECO
-------

``eco/rev2.1/patch.tcl`` wires the spares on the 2.0 final database. Every
2.0 cell keeps its place and orientation, and no cell is added or moved
(sign-off: 0 added, removed, resized or moved). The two spare flops join
chain 15 (hclk, now 374 flops) and chain 14 (clk_core, now 913 flops), so
clk_core chains stay within one flop of each other. 13 new nets and 20
edited nets carry 278.5 um of wire against 152.2 um before (+126.3 um).
The new nets use M2 and M3 alone, the edited nets M1 to M4, where the tie
net ``spare_16_low_8`` was routed again on M2 and M3 to clear the new scan
input. All 73,300 other nets keep their wires, and every layer from V4 up
is unchanged. Their own picture is ``doc/eco_2_1.png``.

Testbench corrections
---------------------

The bench top and the 1.1 bench patch were corrected for this release
(0bc2ad1). The hclk falling-edge test rounded its own phase twice and lost a
CTRL write (seed 341 at 0.8 ns, 745 at 1.0 ns). The random run drained for
200 cycles before its last count check, shorter than the catch-up scan of up
to 960 blocks that its last commit can start (seeds 813, 509 and 1167), and
now drains 960 cycles and the latency limit. Every random draw now stands in
a statement of its own, so that a seed is the same test in both simulators.
The runs ``test=reset_core`` and ``test=reset_ahb`` are merged into
``test=reset_domains`` in the 2.1 description, which adds
``test=reset_order``. The random run of the 2.1 description draws seed 8,
since seed 240 no longer reaches the ring-edge case under the corrected
bench. The 2.0 description keeps seed 240.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Old bench
     - Corrected bench
   * - Seed sweep, Verilator 1 to 2,000 and four-state 1 to 1,000, 2.0 and
       2.1
     - 2.0 failed seeds, among them 341 and 813 (run 033)
     - every seed passes (run 035)
   * - The same sweep of 1.1
     - failed seeds, among them 509 and 1167 (run 033)
     - every seed passes (run 034)
   * - Crossings per 1,000 cycles, 2.0 and 1.1.1
     - 1,831, 1,831 (run 033)
     - 1,833, 1,831 (runs 034, 036)
   * - Coverage of lines and branches, 2.0
     - 98.4%, 97.3% (run 033)
     - 98.5%, 97.6% (run 034)
   * - Coverage of lines and branches, 1.1.1
     - 98.4%, 98.0% (run 033)
     - 98.1%, 97.7% (run 036)
   * - Mutants caught, 2.0
     - 29 of 30 (run 033)
     - 28 of 30 (run 034)

The sweep of 2.1 with the old bench has no run record.

Figures
-------

Release 2.1 was signed off on the ECO database in run 035, and again with
1.1.1 by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of 83b764d (run 037, 115.4 minutes), which rebuilt 1.0, 1.1, 1.1.1, 2.0 and
the 2.1 ECO byte for byte and gave every figure of runs 035 and 036 again.
Its layout figures are those of 2.0, because the ECO touches 33 nets:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.0 (run 034)
     - Release 2.1 (run 035)
   * - Setup WNS func at SS, TNS
     - +32.9 ps, 0
     - +32.9 ps, 0
   * - Setup and recovery WNS shift at SS
     - +429.5 ps
     - +429.5 ps
   * - Hold WNS at FF and SS, both modes
     - +6.7, +27.8 ps
     - +6.7, +27.8 ps
   * - clk_core insertion, skew (own check)
     - 311.3, 27.5 ps
     - 311.3, 27.5 ps
   * - Scheduled offsets
     - none
     - none (``doc/clock_offsets_2.1.rst``)
   * - Recorded hold cells, share of cell area
     - 2,321, 1.44%
     - 2,321, 1.44%
   * - SLVT share of cells
     - 4.2%
     - 4.2%
   * - Cells synthesized, at sign-off
     - 62,067, 72,343
     - 61,252, 72,343
   * - Static IR drop at SS, VDD and VSS
     - 1.98%, 1.86%
     - 1.98%, 1.86%
   * - Power on the workload at SS; standard cells
     - 90.57 mW; 21.141 mW (run 032)
     - 90.57 mW; 21.100 mW
   * - Latency, crossings per 1,000 cycles
     - 18 cycles, 1,833
     - 18 cycles, 1,833
   * - Coverage, mutants caught (control)
     - 98.5%, 97.6%; 28 of 30 (20 of 20)
     - 98.6%, 97.6%; 29 of 30 (18 of 20)
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The synthesized count is that of each release's RTL through the sign-off's
own synthesis. The power-up reset-order grid passes 516 of 516 points on the
2.1 RTL and its CI subset on the ECO netlist, and fails 73 of 516 on the
2.0 RTL, at the overlaps and orders that 2.0 does not allow (run 035).

Known weaknesses
----------------

* Two control mutants of the changed crossing survive: ``capture``
  inverted as the load condition of ``cfg_bundle``, and the core reset no
  longer clearing ``acknowledge``. Neither can reach the ports while
  T_hclk >= 2 T_core, and a bound checker states both reasons in every run
  of the 2.1 description (``tests/mutant_cover/cfg_sync_mutants.rst``).
  In scan capture mode the second could reach BUSY after a core reset
  pulse shorter than 2 T_core + T_hclk; that mode was not simulated.
* A pulse under 1.0 ns on ``rst_core_n`` can reach one of its synchronizers
  and miss the other, and then leave BUSY stuck at 1 until the next core
  reset. Release 2.0 takes such a request again.
* The own equivalence proof of the ECO netlist against the 2.1 RTL ended
  undecided. The sign-off's equivalence check of the ECO netlist passed.
* The weaknesses of 2.0 below stand, but for the testbench seeds, which
  the corrections removed.

Release 2.0
===========

Release 2.0 is the 1.25 GHz grade of the block, for a 20 GS/s channel: clk_core
runs at 0.8 ns with sixteen samples per cycle, and the function, ports,
register map, event word and modes are those of 1.1. REVISION reads
0x0000_0200. Release 1.1.1 stays the 1.0 GHz grade, and both are handed off
(*Drava-TRG specification*, section Release 2.0; *Drava-TRG integration*,
section Release 2.0, the 1.25 GHz grade).

==============================  ==============================================
Target                          What it builds
==============================  ==============================================
``make rev2.0-layout``          the 2.0 sources, synthesis and layout in
                                ``build/rev2.0/``
``make views RELEASE=2.0``      the 2.0 views in ``build/rev2.0/views/``
``make signoff``                every hand-off: the 1.0 and 1.1 layouts
                                checked byte for byte, 1.1.1 as released and
                                signed off, then 2.0 signed off, each with
                                its own checks and view checks, and one
                                result line for each
``make signoff RELEASE=2.0``    the 2.0 sign-off alone
==============================  ==============================================

RTL changes
-----------

The 2.0 RTL is the 1.1 RTL with three patches in ``eco/rev2.0/``, frozen at
032fab1. Each change below was judged by the worst endpoints that it served
in a global placement before repair, one run each (run 029):

.. list-table::
   :header-rows: 1
   :widths: 46 42 12

   * - Change
     - Worst endpoints it served, before repair
     - Cycles
   * - Retirement computes the first firing, the holdoff carry and the next
       holdoff state for every outcome, and the gap comparison only selects
     - ``hold_*``, ``straddle_*``: -34 to -1 ps to +25 to +45 ps
     - none
   * - Retirement fetches both candidates before the lane choice
     - ``straddle_prior``: +11 to +22 ps
     - none
   * - Retirement forms n and d in a new stage ahead of the reciprocal table
     - reciprocal: -22 to +19 ps
     - +1
   * - The search registers the scan pointer's relations to the write point
       a cycle ahead
     - ``scan_entry``: +32 to +75 to +89 ps
     - none
   * - The extrema read address comes from a register beside the macros
     - macro ``addr_in``: +53 to +86 to +137 ps
     - none
   * - The ring rebuilds a read's block number with a borrow
     - ``data_cand``: -44 ps to +87 ps
     - none
   * - Ingest takes the word extrema from registered quarter extrema
     - ``a_min``, ``a_max``: -17 to +109 ps
     - none
   * - REVISION reads 0x0000_0200
     - none
     - none

Untouched logic moved by 30 to 40 ps between such runs, so no single gain
below about 40 ps is established. Taken together, and with the same flow, the
changes placed about 11 ps better than the REVISION-only sources (+78.8 against
+67.5 ps), with 0.6 points less SLVT and 267 fewer endpoints under 100 ps, for
2,983 more synthesized cells and one more cycle. An event now leaves 18
clk_core cycles after its block's last word, 14.4 ns. The grant with the
queue-head update is not restructured.

Layout
------

The outline was fixed at the RTL freeze at 53% of the frozen netlist: a core
of 255.474 x 170.370 um and a die of 257.634 x 172.530 um (44,449.6 um2),
which the limits hold. The 1.1 pins keep their edges and order, scaled to the
new edges. The flow maps to LVT, bars RVT in every repair and keeps hold delay
cells out of every design repair. The tree, the chain order along it and the
hold margins are those of 1.1.1.

Figures
-------

Release 2.0 was signed off, together with 1.1.1, by one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of 8986d74 (run 033, 101.7
minutes), which rebuilt the 1.0, 1.1 and 1.1.1 layouts byte for byte and the
2.0 layout byte for byte as judged by run 031 (DEF 7ec5fa81..., GDS
73b78306...). Its figures equal those of run 031, and the own reports come
from run 032 on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 2.0
   * - Setup WNS func at SS, TNS (TT, FF)
     - +32.9 ps, 0 (+120.8, +143.6 ps)
   * - Setup and recovery WNS shift at SS
     - +429.5 ps
   * - Hold WNS at FF and SS, both modes
     - +6.7, +27.8 ps
   * - clk_core insertion, skew (own check)
     - 311.3 ps (aim 300), 27.5 ps
   * - Scheduled offsets
     - none (``doc/clock_offsets_2.0.rst``)
   * - Recorded hold cells, share of cell area
     - 2,321, 1.44%
   * - SLVT share of cells
     - 4.2% (LVT 91.1%)
   * - Cells synthesized, at sign-off; cell area
     - 62,067, 72,343; 11,182.5 um2
   * - Utilization at sign-off
     - 55.2%
   * - Static IR drop at SS, VDD and VSS
     - 1.98%, 1.86%
   * - Power on the workload at SS; standard cells
     - 90.6 mW (69.5 mW in the SRAMs); 21.141 mW
   * - Uncontended latency, crossings per 1,000 cycles
     - 18 cycles, 1,831
   * - Coverage, mutants caught
     - 98.4% lines, 97.3% branches; 29 of 30 (28 in run 031)
   * - DRC, LVS, router violations
     - 0, pass, 0

Hold cells by class: ingest to the bank write pins 938, SRAM address and
enables 70, scan shift 428, reset paths 2, crossing paths 192, other 691.

Known weaknesses
----------------

* The clock tree's latest sink is 11.3 ps past the aim of 300 ps, inside the
  350 ps limit.
* The sample bus is the block's worst class at sign-off (+32.9 ps). The
  shift-mode hold repair on the extracted wires sizes the buffer of
  ``smp_valid`` to a hold delay cell, because scan flops keep a hold check on D
  in shift mode. Barring hold delay cells from the setup repairs did not
  change that and lost 14 ps (run 032).
* The grant with the queue-head update (+46.4 ps at SS) and the paths into
  the holdoff count (+46.3 ps) are the tightest loops.
* The hold figure at FF (+6.7 ps) is on a bank address pin, whose SRAM view
  is typical only, and every SRAM figure is an estimate.
* The own IR check at placement takes an input activity of 1.0 and read
  2.90%, close to its 3% limit. The sign-off's drop on the workload is 1.98%.
* The timing model lacks 66 shift-mode arcs of the 1.1.1 model, from
  ``rst_ahb_n`` to the AHB outputs, so ``make compare-models`` of 2.0 against
  1.1.1 fails. They can only time a glitch (run 032).
* The one surviving mutant, the queue term of the search's drain test, is
  redundant, which the assertion ``drained_queue`` states in every bench run.
* The locked testbench fails some random seeds outside the design
  description on 2.0 and 1.1 alike, from its own falling-edge test of hclk
  (seed 341) and probably from ending a drain during a sparse catch-up scan
  (run 033).

Release 1.1.1
=============

Release 1.1.1 is a new layout of the 1.1 RTL, which does not change. It
orders the scan chains along the clock tree right after the tree is built,
ahead of both hold repairs, so that the chain links no longer cross from one
branch of the tree to another, and repairs hold with margins measured on the
1.1 layout (*Drava-TRG specification*, section Release 1.1.1). It has the
ports, pins, pin order, outline, function and register map of 1.1, and
REVISION still reads 0x0000_0101. Every mask changes. The clock arrivals, the
timing model and the chain order differ from 1.1's, and the chip's test
patterns must be generated again from the chain list view (*Drava-TRG
integration*, section Release 1.1.1 against 1.1).

=========================  ===================================================
Target                     What it builds
=========================  ===================================================
``make base``, ``eco``     the 1.0 and 1.1 layouts, each checked byte for byte
                           against its sign-off
``make rev1.1.1-layout``   the 1.1.1 layout in ``build/rev1.1.1/``
``make views``             the 1.1.1 views in ``build/rev1.1.1/views/``, as
                           listed for 1.0 below, and the chain list
``make signoff``           with ``RELEASE=1.1.1``, all of the above, the whole
                           1.1.1 sign-off, the own checks, the floorplan
                           check and the checks of the views
=========================  ===================================================

Add ``SIGNOFF_FLAGS=--release`` to ``make signoff`` for the release bars.
``RELEASE=1.1`` and ``RELEASE=1.0`` give those releases' views and sign-off
from the same checkout.

The whole sign-off of the 1.1.1 layout (run 024, at 97a4fc5) passed every
check except the testbench on the final netlist, which missed the events of the first blocks
after power-up from one random start state. The cause was the testbench: its
power-up reset held both reset pins low together for 7 ns, under the minimum
overlap that *Drava-TRG integration*, section Resets, derives, so the
power-up values of
the configuration request and bundle could arm the core before the first
COMMIT. The RTL, which meets that rule, does not change. The testbench now
holds every reset of both domains for exactly the minimum, and under it the
netlists of 1.0, 1.1 and 1.1.1 pass every netlist bench item, and the RTL
passes from every seed of ``make bench-seeds`` (run 026). Release 1.1.1 was
signed off by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit 31a470b, which rebuilt the 1.0 and 1.1 layouts
byte for byte on the way and gave SIGNOFF PASS with every own check and view
check passing (run 027). Its figures are those of run 024 but the power on the
workload, whose activity the corrected testbench moved.

Before and after, with the run of each figure (1.1: runs 016, 018 and 023;
1.1.1: run 024):

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - 1.1 (run)
     - 1.1.1 (run 024)
   * - Scan-shift hold cells (at most 658)
     - 6,581 (016)
     - 158
   * - Recorded hold cells, share of cell area (under 2.0%)
     - 8,420, 4.67% (016)
     - 1,888, 1.19%
   * - Standard-cell power at SS (lower than 1.1)
     - 14.614 mW (023)
     - 14.538 mW (027)
   * - Hold cells' part of it
     - 0.399 mW (023)
     - 0.297 mW
   * - Mean clk_core arrival SS, FF (within 15 ps)
     - 283.9, 192.1 ps (023)
     - 270.9, 183.4 ps
   * - Mean hclk arrival SS, FF (within 15 ps)
     - 149.5, 99.0 ps (023)
     - 152.5, 101.6 ps
   * - Setup WNS func at SS, TNS
     - +60.8 ps, 0 (018)
     - +58.1 ps, 0
   * - Setup and recovery WNS shift at SS
     - +625.1 ps (018)
     - +495.9 ps
   * - Hold WNS at FF and SS, both modes
     - +13.8, +34.2 ps (018)
     - +9.7, +28.9 ps
   * - Netlist bench items, corrected power-up reset
     - 24 of 24 (026)
     - 24 of 24 (026, 027)
   * - clk_core insertion, skew (own check)
     - 312.4, 22.9 ps (023)
     - 301.6, 23.1 ps
   * - SLVT share of cells
     - 4.90% (016)
     - 5.55%
   * - Cells synthesized, placed
     - 58,178, 73,656 (016)
     - 57,834, 66,374
   * - Cell area
     - 10,869.8 um2 (016)
     - 10,520.3 um2
   * - Utilization placed, at sign-off
     - 54.5%, 56.0% (016)
     - 54.5%, 55.2%
   * - Wire length
     - 600,287 um (018)
     - 598,187 um
   * - Scan wire, cells on the links
     - 37,538.8 um, 6,724 (023)
     - 52,569.2 um, 293
   * - Longest chain, shift cycles
     - 871, 871 (023)
     - 871, 871
   * - Static IR drop at SS, power
     - 2.15%, 70.4 mW (018)
     - 1.84%, 70.4 mW
   * - DRC, LVS, router violations
     - 0, pass, 0 (018)
     - 0, pass, 0
   * - Coverage, mutants
     - 98.4%, 98.0%; 29 of 30 (018)
     - 98.4%, 98.0%; 29 of 30

Hold cells by class, each in the class of its worst hold path over both modes
at FF: ingest to the bank write pins 1,053 and 1,014, SRAM address and
enables 63 and 46, scan shift 6,581 and 158, reset paths 1 and 0, crossing
paths 153 and 107, other 569 and 563 (1.1 and 1.1.1).
What is open in 1.1.1 is what was open in 1.0 (below), and:

* Both reset pins low together for less than the minimum overlap can let
  the power-up state of the configuration request arm the core. Clearing the
  bundle with the request in the RTL would remove that, and is a candidate
  for the next functional release.
* The timing model differs from 1.1's at the ports, and in shift mode in 34
  reset-to-AHB-output arcs. *Drava-TRG integration* lists every difference.
* The chains start and end as far from their scan pins as in 1.1, and their
  wire is 40% longer.
* The hold margins rest on the optimism of the flow's estimates measured on
  the 1.1 layout, which the 1.1.1 layout exceeds by up to 1.9 ps.


Release 1.1
===========

Release 1.1 adds the read-only REVISION register at 0x01C (0x0000_0101), by
which software tells 1.1 from 1.0, and changes nothing else at the ports
(*Drava-TRG interface*, section Revisions). It is a metal-only change of the
1.0 layout on ten spare gates beside the AHB slave. Only M1, V1, M2, V2 and M3
change, so the 1.0 base masks and every mask from V3 up stay in use
(*Drava-TRG release 1.1, metal-only change*).

=====================  =======================================================
Target                 What it builds
=====================  =======================================================
``make base``          the 1.0 final layout and GDS, checked byte for byte
                       against those of the 1.0 sign-off
``make eco``           the 1.1 layout in ``build/rev1.1/layout/``
``make views``         the 1.1 views in ``build/rev1.1/views/``, as listed
                       for 1.0 below
``make signoff``       all of the above, the whole 1.1 sign-off, the own
                       checks, the floorplan check and the checks of the views
=====================  =======================================================

Add ``SIGNOFF_FLAGS=--release`` to ``make signoff`` for the release bars.
``RELEASE=1.0`` gives the 1.0 views and sign-off from the same checkout.

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit d9af868 gave SIGNOFF PASS under the release bars, and the own
checks, the floorplan check, the checks of the views and the ECO layout check
passed (run 019). It rebuilt the 1.0 layout byte for byte on the way, and its
1.1 layout and GDS are byte for byte those of run 018 (at 8a82dde), and so
are its figures:

==========================================  ==================================
Figure                                      Release 1.1
==========================================  ==================================
Setup WNS func at SS, TT, FF                +60.8, +269.2, +301.5 ps, TNS 0
Setup WNS shift at SS                       +625.1 ps
Hold WNS at FF, both modes                  +13.8 ps
AHB read data through the new logic         +971.9 ps setup at SS, +104.3 ps
                                            hold at FF
Largest slack change on other endpoints     2.0 ps setup, 1.0 ps hold
Layers changed from 1.0                     M1, V1, M2, V2, M3
Spares used                                 10 of group 15 (3 NOR2, 5 NAND2,
                                            2 INV), 15 logic gates left there
Nets rerouted                               25
Static IR drop at SS, power                 2.15% (13.6 mV), 70.4 mW
DRC, LVS, router violations                 0, pass, 0
Coverage, mutants                           98.4% and 98.0%, 29 of 30 and
                                            20 of 20
==========================================  ==================================

What is open in 1.1 is what was open in 1.0 (below), and no mutant that the
sign-off drew lies in the REVISION logic, which seven deliberately wrong
copies of the register file test instead.

Release 1.0
===========

Release 1.0 was signed off at every target of the specification in both
modes (func and shift) and at the SS, TT and FF corners.

Views
-----

Every view is built from a clean checkout by make, and none is committed.
*Drava-TRG integration* describes each one.

=====================  =======================================================
Target                 What it builds
=====================  =======================================================
``make gds``           synthesis through routing and the final layout, its GDS
                       and the routed picture in ``build/final/``
``make views``         with ``RELEASE=1.0``, in ``build/views/``: the routed database and DEF, the
                       GDS, the abstract (LEF), timing models for func and
                       shift at SS, TT and FF (Liberty), the netlist with and
                       without physical-only cells, the SPEF, and
                       self-contained SDC files for each mode and corner
``make offsets``       ``doc/clock_offsets.rst`` from the routed tree
``make signoff``       with ``RELEASE=1.0``, all of the above, the whole
                       sign-off run, the own checks, the floorplan check and
                       the checks of the views
=====================  =======================================================

Add ``SIGNOFF_FLAGS=--release`` to ``make signoff`` for the release bars.

Figures
-------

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
-----------------------------------------

The catch-up scan now never resumes more than 960 blocks behind the write
point after a commit. A resume that would lie further back starts at the
arming start instead, and the skip counts as one loss (review finding F1).
The layout carries 694 spare cells for metal-only changes. The clock tree no
longer copies the clock muxes, and the scan clock's delay ahead of the hclk
mux is chosen from a measurement in the clock-tree stage.

Open weaknesses
---------------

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
