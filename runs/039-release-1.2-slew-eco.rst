Release 1.2: slew ECO on the routed layout, sign-off, own reports
=================================================================

Run 038 left release 1.2 failing one sign-off check: the max slew at SS on four scan_in nets, worst
0.434 ns against the 0.32 ns limit. This run adds a scripted ECO stage on the routed 1.2 database, signs the
result off as a whole, runs the own reports of 1.2 and the reset-order grid on 2.2.

Cause
-----

The scan reorder puts a BUFx2 at each scan_in pin in the southwest corner, and the first flop of a chain
can lie across the core. With the sign-off's SS parasitics of run 038 read in a scratch session like the
sign-off's own, the four failing pins lie on the nets of scan_in 13 (its flop and its pin buffer's output),
15 and 6, 318, 242 and 282 um from driver to load (x plus y). The router's delay calculation read 215 ps on the worst of them,
where the sign-off read 434 ps on the same wire capacitance (42.2 fF), so the routing stage's design repair,
with its 10% slew margin, never saw them. All 16 scan_in nets, by length:

===============================  ==========================
Driver to load (x plus y)         Sign-off slew at SS
===============================  ==========================
102 to 148 um (5 nets)            110 to 146 ps
160 to 214 um (6 nets)            192 to 251 ps
242 to 318 um (5 nets)            290 to 434 ps
===============================  ==========================

ECO
---

``flow/eco_slew.tcl`` (settings in ``flow/eco_slew_settings.tcl``, ``make rev1.2-eco``, 8 threads, about
5 minutes) reads ``build/rev1.2/final/drava_trg.odb``, takes the fill out, sets every placed cell LOCKED,
and puts BUFx4f repeaters evenly on the path north from the pin and then along the load's row of each
scan_in net longer than one 150 um segment. It legalizes only the repeaters, frees the held cells again,
destroys the old wire of each changed net, routes incrementally, fills the rows, and fails on any routing
violation or antenna line. Result (commit e6f3b0c):

* 12 repeaters on 11 nets (scan_in 13 two, ten others one each), 5 nets kept; 0 routing violations, empty
  antenna report; ``doc/eco_1_2.png`` shows the changed nets.
* The flow's own report on extracted wires is unchanged: setup +64.5 ps, hold +10.4 ps, 66,914 cells.
* A second run rebuilt the DEF and GDS byte for byte: DEF 6df4e846..., GDS aeb805c0...
  (``eco/rev1.2/layout.sha256``); the flow's layout keeps 07accf23... and 7ec31ff8...
  (``eco/rev1.2/routed.sha256``).
* ``make test-eco-slew`` runs the stage with a 1,000 um segment, longer than every scan_in net; it stops
  with "no scan_in net is longer than 1000.0 um" and writes no database, as it must. The settings file that
  the test gives the stage (``SLEW_ECO_SETTINGS``) came after the sign-off; the ECO rebuilt byte for byte
  with it.
* A partial sign-off (electrical, routing, placement, frozen; out ``probe-1.2``) passed first: worst slew
  0.270 ns at SS, at ``hold8244/Y``.

Whole sign-off
--------------

``make signoff RELEASE=1.2 SIGNOFF_FLAGS=--record`` on e6f3b0c (about 55 minutes beside the bench seeds and
the grid, out folder ``full-1.2``):

::

  SIGNOFF PASS drava_trg-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  compare timing model: PASS, every row within 3.0 ps
  drava_trg-1.2: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS

==================================  ======================  ======================
Figure                              1.2, run 038 (flow)     1.2, run 039 (ECO)
==================================  ======================  ======================
Verdict                             FAIL (electrical)       PASS
Worst slew at SS, TT                0.434, 0.334 ns         0.270, 0.167 ns
Setup func at SS, TT, FF            +71.3 ps                +71.3, +258.4, +302.5 ps
Setup shift at SS                   +543.3 ps               +543.3 ps
Hold at FF, TT, SS                  +10.1, -, +27.3 ps      +10.1, +17.3, +27.3 ps
Clock-pin slew at TT                34.3 ps                 34.3 ps
clk_core insertion, skew            306.4, 28.9 ps          306.4, 28.9 ps
Cells at sign-off, cell area        67,053, 10,494.2 um2    67,065, 10,495.6 um2
Wire length                         608,630 um              608,680 um
Static drop, VDD and VSS            2.08%, 1.87%            2.08%, 1.87%
Power on the workload at SS         70.46 mW                70.46 mW
Latency, crossings per 1,000        17, 1,831               17, 1,831
Coverage, lines and branches        98.2%, 97.7%            98.2%, 97.7%
Mutants, all and control            29/30, 19/20            29/30, 19/20
==================================  ======================  ======================

The port registers' clk_core arrivals lie within 7.7 ps (SS), 3.3 ps (TT) and 2.7 ps (FF) of their mean.
``runs/signoff.csv`` holds the recorded figures.

Own reports on 1.2
------------------

All on the ECO layout with the parasitics of ``full-1.2``, 4 threads each:

* ``make offsets`` wrote ``doc/clock_offsets_1.2.rst``: no offset scheduled; class a +110.5 ps setup at
  SS and +19.6 ps hold at FF, b +493.2/+190.2, c +356.5/+10.6, d +164.0/+20.1.
* ``make hold-classes``: 1,901 hold cells, 130.9 um2, 1.25% of the cell area: ingest to the bank write
  pins 976, SRAM address and enables 57, scan shift 178, reset 0, crossing 139, other 551.
* ``make chain-links``: 13,418 links in 16 chains; 368 part above sibling leaves, with 162 hold cells;
  every link at +10.1 ps or more of hold at FF at sign-off.
* ``make cell-power``: standard cells 14.606 mW of the instance table's 43.463 mW, hold cells 0.372 mW
  (2.6%).
* ``make scan-wire``: 15 chains of 870 or 871 flops and one of 373, 871 shift cycles, 51,903 um of scan
  wire; the first flop lies 104 to 332 um from its scan_in pin.
* ``make arrivals``: clk_core register mean 271.6 ps at SS (261.0 to 287.7) and 184.8 ps at FF, hclk
  148.8 and 99.9 ps.
* ``make signoff-paths`` (after ``make endpoint-slack`` on the 1.2 placement): worst endpoints
  ``g_engine[0].u_engine.res[436]`` into ``u_retire.slot_far``, +71.3 ps against +129.3 ps placed; tightest
  loop grant and queue head, +110.5 ps.
* ``make compare-models RELEASE_A=1.1.1 RELEASE_B=1.2`` on the ECO views: PASS, every pin and arc paired
  in 6 models.

Other runs
----------

* ``make rev2.2-reset-grid`` (fdba0aa, 4 jobs): 516 of 516 points pass on the 2.2 RTL (62 s) and the 7
  points of the CI subset on the 2.2 final netlist (82 s).
* ``make bench-seeds SEEDS_DESIGN=eco/rev1.2/design.json`` (4 jobs, 391 s): all 530 runs pass, reset_core
  from 200 start states and the other eleven runs from 30 each.

Not run
-------

No release run from a clean checkout was made of 1.2 or 2.2. No NUM_ENGINES = 1 build was simulated; the
interface states that the parameter is never overridden. The slew ECO picks the scan_in nets alone; no other
net was over the limit at sign-off, but the router's optimism on long two-pin wires is not measured elsewhere.

CI
--

``.ci/run`` on a fresh clone of 9602008 with an empty HOME passed (rc 0) in 46 minutes 16 seconds, beside
no other run; the previous fresh clone (run 038) took 35 minutes 42 seconds with the same steps. Later
commits change only the README and this record.
