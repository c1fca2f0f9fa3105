=====================
Drava-TRG integration
=====================

Drava-TRG is hardened as one flat block, ``drava_trg``, and the chip places
four of them, one per input channel. Each takes its channel's sample bus from
the deserializer on the west edge, sends time-stamp events to the acquisition
memory controller from the east edge and is configured over AHB-Lite from the
north edge. This guide gives what you receive for chip integration and what
the chip must provide. The ports and registers are specified in *Drava-TRG
interface* and the behaviour in *Drava-TRG specification*.

Two grades are handed off: release 1.2 at 1.0 GHz and release 2.2 at
1.25 GHz, signed off by runs 039 and 038. Releases 1.2 and 2.2 are
releases 1.1.1 and 2.1 with one change in the catch-up scan, laid out anew
with the same ports, pins, pin order, outline, constraints and reset rules,
and section Releases 1.2 and 2.2 gives their views and figures. Most of this
guide describes 1.1.1, whose rules, ports and pins 1.2 keeps, and sections Release 2.0, the
1.25 GHz grade, Release 2.1 resets and Release 2.1 views and timing give what
differs in the 1.25 GHz grade. Releases 1.1.1 and 2.1 were signed off by one
release run from a clean checkout (run 037). The 1.1.1 layout is a new
layout of the release 1.1 RTL with the scan chains ordered along the clock tree, which removes most of
the hold cells on the chains (*Drava-TRG specification*, section Release
1.1.1). It has the ports, pins, pin order, outline, function and register map
of 1.1, so it replaces 1.1 in the chip as it stands, and REVISION still reads
0x0000_0101. Its clock arrivals, timing model and chain order differ from
1.1's, as section Release 1.1.1 against 1.1 gives in full, and the chip's test
patterns must be generated again from its chain list. Its layout passed every
check of the whole sign-off but the testbench on the final netlist (run 024),
which failed because the testbench's power-up reset was shorter than the
minimum that section Resets derives. Under the corrected testbench the
netlists pass (run 026), and release 1.1.1 was signed off under the release
bars from a clean checkout of the release commit (run 027). Release 1.1 added the
REVISION register to the layout of release 1.0 by a change of M1 to M3 alone
(*Drava-TRG release 1.1, metal-only change*) and passed the whole sign-off of
run 018; release 1.0 passed that of run 016. Each figure stands once, in a
table that names its source, and is of release 1.1.1 unless the table says
otherwise. Figures that rest on the typical-only SRAM timing view are
estimates.

Views
=====


``make views`` builds the views of release 1.2 in ``build/rev1.2/views/``
from the database of its slew ECO, ``make views RELEASE=1.1.1`` those of
release 1.1.1 in ``build/rev1.1.1/views/`` from its final database,
``make views RELEASE=1.1`` those of release 1.1 in
``build/rev1.1/views/`` from the ECO database, and ``make views RELEASE=1.0``
those of release 1.0 in ``build/views/``. The abstracts of the three releases
have the same pins and shapes. It takes about two minutes once the layout
exists, and ``make signoff`` builds them first. The figures in this section
come from the views of run 024.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - File
     - Contents
   * - Routed layout
     - ``drava_trg.odb``, ``drava_trg.def``
     - links to the final database and its DEF
   * - GDS
     - ``drava_trg.gds``
     - link to the merged GDS that sign-off checks
   * - Abstract
     - ``drava_trg.lef``
     - outline, 385 signal pins on M4 and M5, VDD and VSS on M9 with their
       use, and obstructions over the whole outline on M1 to M9
   * - Timing models
     - ``drava_trg_MODE_CORNER.lib``
     - one for each mode (func, shift) and corner (SS, TT, FF), each
       written with one corner loaded
   * - Netlists
     - ``drava_trg.v``, ``drava_trg_logic.v``
     - the final netlist with and without taps and fill (the block has no
       decap cells)
   * - Parasitics
     - ``drava_trg.spef``
     - the final extraction, one file for all three corners
   * - Constraints
     - ``drava_trg_MODE_CORNER.sdc``
     - the committed SDC with the measured clock arrivals written in, one for
       each mode and corner
   * - Clock offset table
     - ``doc/clock_offsets.rst``
     - from the routed tree; no offset is scheduled
   * - Scan chain list
     - ``drava_trg_scan_chains.txt``
     - every chain from its scan_in port to its scan_out port, flop by flop,
       with the inverters on each link, traced from the final DEF

The kit's extraction rules hold one density model and no corners, so one
SPEF serves SS, TT and FF. The SDC files read in any timer without the
sign-off procedures. They contain the clocks, uncertainties, derates, case
analysis, loads, drivers and every exception with its reason, and each port
delay is the budget plus or minus the clock arrival inside the block as a
number. An output delay gives up the timer's credit for the clock path
shared with the reference register, so outputs time up to about 25 ps more
pessimistically there than under the committed SDC.

You must time the model's cell with the block's 5% cell derate, early and
late. Its setup and hold arcs already carry the block's derates, and its
delay arcs (clock to output and the clock tree paths) carry none. Read the
early delays from the arc groups that have an ``sdf_cond``. The functional
model keeps arcs to ``scan_out``, which you can declare false as the block
does. The reset pins appear as setup checks against their clocks rather
than as the 700 ps bound of the block's SDC.

Clock arrivals
--------------

Port budgets count from the mean clock arrival at the registers. The table
gives that mean and the insertion of the model's clock pins (minimum and
maximum clock tree path at an ideal input edge, without derates).

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 48

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Insertion, earliest to latest sink (ps)
   * - clk_core
     - SS
     - 269.8
     - 242.1 to 272.7
   * - clk_core
     - TT
     - 212.3
     - 193.1 to 216.2
   * - clk_core
     - FF
     - 182.0
     - 166.5 to 187.1
   * - hclk
     - SS
     - 151.9
     - 130.2 to 140.3
   * - hclk
     - TT
     - 118.3
     - 103.5 to 111.6
   * - hclk
     - FF
     - 100.9
     - 89.5 to 97.2
   * - scan_clk (shift)
     - SS, TT, FF
     - 294.2, 223.6, 186.6
     -

The mean arrival includes the BUFx2 that drives the clock pin, and the
insertion does not. The clk_core figures stay within the 350 ps that the
chip may assume.

Model accuracy
--------------

``make check-timing-model`` times each model in a one-instance wrapper under
the same constraints and compares it with flat timing of the routed netlist
and SPEF, one corner a session. Every port class agreed within 3 ps at SS
and FF in run 024, in setup and hold. ``make check-abstract`` compares the
abstract with the final DEF and reads it in the router.

Release 1.1.1 against 1.1
=========================

Drop-in
-------

The sign-off of run 024 started from the 1.1 final DEF and found no change
in the ports, the pins, the pin order or the outline, and proved the 1.1.1
netlist equal to the 1.1 RTL. The function, the register map and the
REVISION value are those of 1.1. The layout was placed and routed again, so
every mask changes. What the chip sees differently is the clock arrivals,
the timing model and the chain order below.

Clock arrivals
--------------

``make arrivals`` reads the mean register and SRAM clock arrival of a
release from its database and the parasitics of its whole sign-off run, one
corner a session, and ``make compare-arrivals`` compares two releases. The
new tree is built by the same settings as 1.1's, and every mean lies within
the 15 ps that the plan allows (run 024, 1.1 from the parasitics of its own
sign-off configuration on the rebuilt 1.1 layout):

.. list-table:: Mean clock arrival at the clock pins, release 1.1 against 1.1.1 (ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Pins 1.1/1.1.1
     - Mean 1.1
     - Mean 1.1.1
     - 1.1.1 - 1.1
     - Range 1.1
     - Range 1.1.1
   * - clk_core
     - registers
     - SS
     - 13126/13126
     - 283.9
     - 270.9
     - -13.03
     - 272.9 to 293.0
     - 261.1 to 280.9
   * - clk_core
     - registers
     - FF
     - 13126/13126
     - 192.1
     - 183.4
     - -8.63
     - 183.9 to 202.1
     - 177.6 to 191.4
   * - clk_core
     - srams
     - SS
     - 10/10
     - 288.3
     - 274.7
     - -13.53
     - 280.8 to 294.0
     - 268.3 to 279.5
   * - clk_core
     - srams
     - FF
     - 10/10
     - 196.6
     - 185.2
     - -11.35
     - 189.4 to 202.0
     - 177.9 to 189.9
   * - hclk
     - registers
     - SS
     - 381/381
     - 149.5
     - 152.5
     - +2.97
     - 147.2 to 150.6
     - 150.6 to 153.5
   * - hclk
     - registers
     - FF
     - 381/381
     - 99.0
     - 101.6
     - +2.66
     - 97.0 to 100.2
     - 99.3 to 103.0

A chip balanced for 1.1 therefore sees the block's clk_core registers about
9 to 13 ps earlier (the SRAMs 11 to 14 ps) and its hclk registers about 3 ps later. The port
budgets of the interface stay as they are, because the block's constraints
count them from each release's own mean arrival.

Timing model
------------

``make compare-models`` compares the 1.1.1 views with the 1.1 views arc by
arc, in each mode at each corner. The functional models have the same 385
pins and the same 717 arcs. The table gives, for the arc of each port class
that changed most, its value at 20 ps of input transition and at the
interface's load (10 fF on the ``ts_`` outputs, 5 fF on the other outputs),
1.1, 1.1.1 and the change, and the largest change anywhere in that arc's
tables (run 024, ps unless marked).

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Ports
     - Arc
     - SS: 1.1, 1.1.1, change
     - FF: 1.1, 1.1.1, change
     - Largest change, SS, FF
   * - clocks (func)
     - clock tree path, late
     - 306.91, 295.36, -11.55
     - 210.87, 199.21, -11.66
     - -12.07, -12.01
   * - ``smp_`` inputs (func)
     - setup
     - -22.63, 54.43, +77.06
     - -49.51, -8.48, +41.03
     - +77.84, +41.72
   * - ``smp_`` inputs (func)
     - hold
     - 163.19, 89.02, -74.17
     - 133.10, 98.39, -34.71
     - -74.96, -35.52
   * - ``ts_`` outputs (func)
     - clock to output, late
     - 471.83, 427.13, -44.70
     - 282.40, 260.51, -21.90
     - -45.34, -23.02
   * - ``ts_`` outputs (func)
     - output transition
     - 65.12, 79.65, +14.53
     - 30.73, 34.14, +3.40
     - +130.90, +31.38
   * - ``ahb_`` inputs (func)
     - setup
     - 810.35, 715.45, -94.90
     - 105.72, 67.49, -38.23
     - -99.05, -53.89
   * - ``ahb_`` inputs (func)
     - hold
     - -173.20, -100.46, +72.74
     - -46.33, -11.47, +34.86
     - +88.89, +51.98
   * - ``ahb_`` outputs (func)
     - clock to output, late
     - 1024.48, 741.41, -283.07
     - 504.27, 383.01, -121.26
     - -284.76, -122.72
   * - resets (func)
     - setup
     - -193.66, -28.51, +165.15
     - -143.46, -58.69, +84.77
     - +166.08, +85.44
   * - ``smp_`` inputs (func)
     - pin capacitance (fF)
     - 4.73, 0.43, -4.31
     - 4.80, 0.46, -4.34
     - -4.31, -4.34
   * - scan_in (shift)
     - setup
     - -125.30, 8.75, +134.05
     - -98.23, -26.20, +72.03
     - +151.94, +82.55
   * - scan_in (shift)
     - hold
     - 192.50, 77.74, -114.76
     - 139.81, 76.06, -63.75
     - -131.85, -73.25
   * - scan_out (shift)
     - clock to output, late
     - 584.23, 761.01, +176.78
     - 338.02, 421.68, +83.66
     - +178.65, +84.32
   * - scan_in (shift)
     - pin capacitance (fF)
     - 18.47, 5.45, -13.02
     - 18.68, 5.88, -12.81
     - -13.02, -12.81

What this means for the chip:

* The sample bus must settle up to 77 ps earlier at SS than 1.1 needed on
  its most changed pin (``smp_valid``), and may change up to 74 ps earlier
  after the edge. Both stay inside the interface's budgets, which the
  sign-off checks, but a chip that was timed with the 1.1 model must be timed
  again.
* The events leave up to 45 ps earlier at SS. Every ``ts_`` port is driven by a
  BUFx2, as in 1.1, and the output transitions are 1.1's except on
  ``ts_event0[56]``, whose driver was the low-Vt BUFx2 in 1.1 and is the
  regular-Vt one now: 80 ps at 10 fF where 1.1 gave 65 ps, and 131 ps more
  at the largest load of its table. ``ts_valid1`` and ``ts_origin`` keep
  their low-Vt drivers.
* The AHB ports gain margin: inputs need up to 95 ps less setup at SS, and
  read data leaves up to 283 ps earlier.
* The reset pins' setup check against their clocks rises by up to 165 ps at
  SS, to -28.5 ps. The pins are asynchronous and bounded at 700 ps inside the
  block, which the sign-off met; only a chip that times the reset release
  against the clock sees the change.
* In shift mode, the scan inputs need up to 134 ps more setup and 115 ps less
  hold at SS, and ``scan_out[12]`` leaves up to 177 ps later (761 ps after
  scan_clk at SS), against the 10 ns shift cycle. The scan_in pins load the
  tester with up to 11.5 fF at SS (``scan_in[8]``, whose wire runs 63 um to
  an inverter), where 1.1 had up to 19.9 fF, and the sample bus pins load the
  chip with at most 0.5 fF against 4.8 fF.

The shift-mode models differ in their arc set as well as in their values.
In shift mode scan_mode makes ``rst_ahb_n`` drive the AHB reset directly,
which reaches the AHB outputs through combinational logic, and the new
netlist has other senses on those paths:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arc (shift mode, every corner)
     - 1.1
     - 1.1.1
   * - ``rst_ahb_n`` to each of ``ahb_hrdata[31:0]``, combinational
     - positive unate
     - positive and negative unate
   * - ``rst_ahb_n`` to ``ahb_hreadyout``, combinational
     - positive unate
     - positive and negative unate
   * - ``rst_ahb_n`` to ``ahb_hresp``, combinational
     - positive and negative unate
     - positive unate

These are 68 arcs of each shift model (34 arcs, each with its early copy);
``make compare-models`` lists them and fails on them, as it should on any
arc that only one release has. The AHB outputs carry nothing in shift mode,
so no test of the chip depends on them. Every other shift-mode arc is paired
and its tables are in the table that the command writes
(``build/releases/models_1.1_1.1.1.txt``).

Scan chains and test patterns
-----------------------------

The chains keep their ports, count, lengths and clocks (section Scan), but
the order of the flops in each chain changes. Test patterns generated for
1.1 do not apply to 1.1.1: you must generate them again from the chain list
of the 1.1.1 views, ``drava_trg_scan_chains.txt``, which lists each chain
from its scan_in port to its scan_out port, flop by flop, with the inverters
on each link. The own scan shift check shifted every chain of this list
through the routed netlist (run 024).


Registers and revisions
=======================

The register map is given in *Drava-TRG interface*. Release 1.1 maps one more
register, REVISION at 0x01C, which reads 0x0000_0101. On release 1.0 a word
read of 0x01C gets the two-cycle ERROR response, so your software can read
0x01C once after the fabric reset and take ERROR as release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Release
     - Word read of 0x01C
     - For integration
   * - 1.0
     - ERROR
     - the first release
   * - 1.1
     - OKAY, 0x0000_0101
     - same outline, pins, abstract and base masks as 1.0. The AHB read data
       and response paths gained up to 154 ps at SS and keep over 0.97 ns of
       setup slack against their 2.0 ns budget (run 018).

Outline and pins
================

The die is 253.962 x 170.100 um, with a core of 251.802 x 167.940 um inside a
margin of 1.08 um. The outline was frozen at RTL freeze. Pins lie on the die
edge, on M4 on the west and east edges (0.084 um deep, 0.024 um wide) and on
M5 on the north and south edges (0.024 um wide, 0.084 um deep). Within a
group the pitch is 0.096 um. Positions below are pin centres in um from the
die's southwest corner, read from the final DEF of run 016.

.. list-table:: West edge (x = 0), M4
   :header-rows: 1
   :widths: 40 25 35

   * - Pins
     - y (um)
     - Order
   * - ``clk_core``
     - 4.908
     -
   * - ``rst_core_n``
     - 5.004
     -
   * - ``smp_valid``
     - 25.452
     -
   * - ``smp_data[127:0]``
     - 25.548 to 37.740
     - bit 127 southmost

.. list-table:: East edge (x = 253.962), M4
   :header-rows: 1
   :widths: 40 25 35

   * - Pins
     - y (um)
     - Order
   * - ``ts_origin``
     - 131.916
     -
   * - ``ts_valid0``, ``ts_valid1``
     - 132.012, 132.108
     -
   * - ``ts_event0[63:0]``
     - 132.204 to 138.252
     - bit 63 southmost
   * - ``ts_event1[63:0]``
     - 138.348 to 144.396
     - bit 63 southmost

.. list-table:: North edge (y = 170.100), M5
   :header-rows: 1
   :widths: 40 25 35

   * - Pins
     - x (um)
     - Order
   * - ``ahb_hwdata[31:24]``, ``hclk``, ``ahb_htrans[0]``
     - 48.012 to 48.876
     - ``hclk`` at 48.588
   * - ``rst_ahb_n``
     - 106.188
     -
   * - the other 77 ``ahb_`` pins
     - 117.516 to 135.756
     - not in bit order

.. list-table:: South edge (y = 0), M5
   :header-rows: 1
   :widths: 40 25 35

   * - Pins
     - x (um)
     - Order
   * - ``scan_in[15:0]``
     - 0.780 to 27.756
     - not in bit order
   * - ``scan_en``, ``scan_clk``, ``scan_mode``
     - 27.852, 27.948, 28.044
     -
   * - ``scan_out[15:0]``
     - 213.804 to 215.244
     - bit 15 westmost

The placer keeps each pin within a fixed region: the west edge below half
height for the sample bus, the east edge above half height for the event
port, the north edge from 48 um to 190 um for the AHB slave, and the south
edge west and east of the bank row for the scan inputs and outputs. A new
placement can move pins within their region, so take the positions from the
views of the run you integrate.

Layers and keep-outs
--------------------

The block routes its signals on M2 to M7 over its whole area and uses M8 and
M9 for its power grid, with stripes of each net every 20 um on both layers.
You must not route chip signals over the block on any layer. Your power grid
connects to the M9 pins (see Power). The sign-off run found every cell of the
block inside its die, and no keep-out outside the die has been derived for
it. Leave routing access to the pin groups on M4 from the west and east and
on M5 from the north and south.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Frequency
     - What you provide
   * - clk_core
     - 1.0 GHz
     - The sample clock, shared with the deserializer and the memory
       controller. It enters at the southwest corner.
   * - hclk
     - 250 MHz
     - The fabric clock, asynchronous to clk_core.
   * - scan_clk
     - 100 MHz
     - Shift clock only. Hold it low in functional mode.

clk_core may run at any period from the grade's own to 2.5 ns, or to 1.7 ns in
releases 2.1 and 2.2, and hclk at any period from 4 ns to 20 ns (*Drava-TRG
specification*, section Clocks, modes and crossings). The reset figures then
follow their formulas.

The clk_core tree inside the block may take at most 350 ps from the
``clk_core`` pin to its latest sink at SS, with at most 80 ps of skew. The
block is built without scheduled offsets, so every register and SRAM clock
pin is balanced to one arrival. Because the four channels are the same block,
their trees are alike. You balance the chip's clk_core tree so that the clock
reaches each block's pin earlier than the deserializer and memory controller
flops by the block's mean arrival below. The figures for each corner are
these:

.. list-table:: Clock arrival from the block's clock pin
   :header-rows: 1
   :widths: 46 9 9 9 27

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Source
   * - clk_core, mean arrival over the 13,127 register clock pins
     - 271.6
     - not run
     - 184.8
     - release 1.2, run 039, make arrivals
   * - clk_core, earliest and latest of the same pins
     - 261.0, 287.7
     - not run
     - 176.1, 199.6
     - release 1.2, run 039, make arrivals
   * - clk_core, largest distance of one of the 266 port registers from
       their mean
     - 7.7
     - 3.3
     - 2.7
     - release 1.2, run 039, sign-off clocks
   * - clk_core, insertion to the latest of 13,137 sinks (SRAMs included),
       late derate
     - 306.4
     - not run
     - not run
     - release 1.2, run 039, own clock check
   * - clk_core, skew over the same sinks
     - 28.9
     - not run
     - not run
     - release 1.2, run 039, own clock check
   * - hclk, mean arrival over the 381 register clock pins
     - 148.8
     - not run
     - 99.9
     - release 1.2, run 039, make arrivals
   * - hclk, spread of the same pins
     - 2.2
     - not run
     - 2.6
     - release 1.2, run 039, make arrivals
   * - scan_clk in shift mode, spread of all 13,507 register clock pins
     - not run
     - not run
     - not run
     -

The own clock check extracts the wires with the flow's tools and applies the
5% late derate, so its figures lie above the sign-off run's. The mean
register arrival is the figure that the port budgets count from. The mean
scan_clk arrival in shift mode is given in section Views, Clock arrivals.

Port budgets
============

Every external delay is counted from the block's mean clock arrival, not from
its clock pin. The sample and event port registers
are LVT and sit beside their pins. The chip must therefore launch the sample
bus and capture the events on clocks balanced with the arrival inside the
block, which is the clock pin's arrival plus the mean arrival in the table
above.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - Ports
     - Clock
     - External delay, maximum
     - Left inside the block
     - Drive or load
   * - ``smp_valid``, ``smp_data``
     - clk_core
     - 400 ps in
     - 570 ps
     - BUFx2
   * - ``ts_`` outputs
     - clk_core
     - 550 ps out
     - 420 ps
     - 10 fF
   * - ``ahb_`` inputs
     - hclk
     - 2.0 ns in
     - 1.88 ns
     - BUFx2
   * - ``ahb_`` outputs
     - hclk
     - 2.0 ns out
     - 1.88 ns
     - 5 fF
   * - ``scan_in``, ``scan_out`` (shift mode)
     - scan_clk
     - 2.0 ns each way
     - 7.88 ns
     - BUFx2, 5 fF

The internal figure is the period less the external delay and the setup
uncertainty (30 ps on clk_core, 120 ps on hclk and scan_clk). Every minimum
external delay is zero. The chip must therefore not change the sample bus
before the mean clock arrival inside the block, and the memory controller
must not need an event held after it. The reset pins are asynchronous and go
only to reset synchronizers, bounded at 0.7 ns from the pin. The block met
all of these budgets in the sign-off run (see Figures).

Resets
======

``rst_core_n`` and ``rst_ahb_n`` are active low and asynchronous. Each enters
a reset synchronizer in its own domain, and ``rst_core_n`` also enters one on
hclk that drives CORE_READY. A domain enters reset at the second or third edge
of its clock after its pin falls and leaves it at the fourth or fifth edge
after the pin rises. The clocks must run during reset, because every register
behind the synchronizers resets synchronously.

While ``rst_ahb_n`` is low, keep the bus IDLE with ``ahb_hready`` high at one
hclk edge at least. The address-phase registers have no reset, so a bus that
loops HREADYOUT straight back to HREADY without a default slave can start from
a transfer that was never sent.

Both domains together
---------------------

Whenever both pins are low together, at power-up too, they must stay low
together, from the later falling edge to the earlier rising edge, for at
least t_both = 3 T_hclk - 2 T_core + 1.7 ns, with both clocks running, where
T_hclk and T_core are the hclk and clk_core periods. At the nominal periods
(4 ns and 1 ns) that is 11.7 ns. A power-up reset of four hclk cycles, the
figure that this guide gave before, meets it.

The same overlap is the one over which a configuration handshake in flight is
dropped when both domains are reset together: no bundle loads, and the core
leaves reset with the reset configuration. At power-up it keeps the power-up
values of the request and the bundle, which have no reset, from reaching the
core. With a shorter overlap the bundle can load after the core leaves reset,
and at power-up a random bundle can arm the core before your first COMMIT, so
that the events of the first blocks after the COMMIT are lost (run 024).

The request is cleared at an hclk edge at which both synchronized resets are
asserted, and the core must still be in reset when its request synchronizer
has emptied. The table gives the latest time of each step after the later
falling pin edge, with the hclk phase at its worst, so that the fall just
misses an hclk edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Latest time
   * - The fall reaches the asynchronous stages of both hclk synchronizers
       (the bound on the reset pins)
     - 0.7 ns
   * - Preset to output of the asynchronous stage, setup of the first plain
       stage, and clock skew in both domains
     - 0.3 ns
   * - First hclk edge that takes the fall
     - \+ T_hclk
   * - Second edge: both synchronized resets asserted
     - \+ T_hclk
   * - Third edge: the request is cleared
     - \+ T_hclk
   * - The cleared request reaches the core's synchronizer (the crossing
       bound, setup included)
     - \+ 0.7 ns
   * - First clk_core edge that takes it, and the second stage's edge: the
       synchronizer is empty
     - \+ 2 T_core
   * - Total
     - 3 T_hclk + 2 T_core + 1.7 ns
   * - Total for a reset of the core alone, in which an acknowledge can
       clear the request at the second edge, as CORE_READY falls
     - 2 T_hclk + 2 T_core + 1.7 ns

The core leaves reset at the fourth clk_core edge after ``rst_core_n`` rises
and samples the request first at the fifth. The first of those edges can
follow the rise at once, so the fourth can come as early as 3 T_core after
it. Both the emptying and the release fall on clk_core edges, so the
synchronizer is empty by the fourth edge whenever the total lies less than
4 T_core after the rise. That gives t_both. A longer
clk_core period shortens it. The hclk side needs no more overlap than this,
because both synchronized hclk resets stay asserted until the fourth hclk edge
after their pins rise.

The testbench holds both pins low together for exactly t_both at power-up
and in every reset of both domains, computed from its own clock periods
(11.772 ns with its 4.024 ns hclk, and 5.772 ns in the run with a 4 ns
clk_core). It keeps the falling edges where they were, so the hclk phase is
not always at its worst there.

One domain alone
----------------

A reset of one domain alone does the following at the ports:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Sample bus and event port
     - AHB slave
   * - ``rst_core_n``
     - Words are discarded. ``ts_valid0``, ``ts_valid1``, ``ts_origin`` and
       both event words are 0 from the edge after the core enters reset.
       Before that edge, events of the run that is ending may still leave,
       and each is correct. The core leaves reset disarmed with the reset
       configuration, and no event follows until a COMMIT arms it.
     - CORE_READY reads 0, the counts read 0 and a COMMIT write gets ERROR.
       The shadow registers keep their values. CORE_READY returns after the
       core has left reset, and software must commit a configuration again.
   * - ``rst_ahb_n``
     - The core keeps its configuration and goes on. A bundle in flight still
       loads.
     - The shadow registers return to their reset values. HREADYOUT is high
       while nothing is captured. A transfer in the first cycle after the pin
       rises, or at any time before the slave leaves reset, waits with
       HREADYOUT low and is then served. BUSY reads 1 until a handshake in
       flight completes.

A reset of the core alone must keep ``rst_core_n`` low for at least
2 T_hclk - 2 T_core + 1.7 ns (7.7 ns at 4 ns and 1 ns). The hclk side can
clear the request at the edge at which CORE_READY falls, while the core reset
clears the acknowledge, so the cleared request must have left the core's
request synchronizer before the core leaves reset. Otherwise the core takes
the bundle again after the reset, and arms if its ENABLE is 1, although
STATUS read BUSY = 0 during the reset. The last row of the table in section
Both domains together gives the latest time of that step, and the pulse
follows from it as t_both does. A reset of ``rst_ahb_n`` alone needs no
minimum pulse beyond the HREADY rule above.

The testbench uses core reset pulses of 30 to 40 clk_core cycles and fabric
reset pulses of 3 to 6 hclk cycles alone.

Count origin
============

``ts_origin`` is high for exactly one clk_core cycle, four cycles after the
edge at which the input register takes word 0, the first valid word after the
core reset. It pulses once after each core reset. The sample field of every
event counts valid samples from word 0, so the memory controller takes each
channel's pulse as that channel's count origin. Channels released from reset
by one pin edge can still take word 0 at different clk_core edges, because
each release passes its own synchronizer, so you must align on each channel's
own pulse.

The latency from the edge that registers the last word of a block to its
event at the east pins is fixed (see Figures), so the memory controller can
align its record with a fixed delay line.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_en
     - scan_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_core and hclk, with scan_clk and ``scan_in`` held low
   * - shift
     - 1
     - 1
     - scan_clk at both clock roots, clk_core and hclk held low

In shift mode the clock muxes at both roots take scan_clk, so the chains on
clk_core flops shift through the clk_core tree and the hclk chain through the
hclk tree. Capture runs on the functional clocks, and the tester stops both
while scan_en changes. In scan_mode each reset pin drives its domain's reset
directly. The flops have only a QN output, so every stage inverts. The six
asynchronous stages of the reset synchronizers are not in the chains.

.. list-table:: Chains of release 1.1.1 (chain list view, run 024)
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Domain
     - Flops
   * - 0 to 9
     - clk_core
     - 871 each
   * - 10 to 14
     - clk_core
     - 870 each
   * - 15
     - hclk
     - 373

In release 1.1 the 870-flop chains were 2, 5, 8, 11 and 14, and each chain
held other flops in another order.

A load takes as many scan_clk cycles as the longest chain has flops, 8.71 us
at 100 MHz with these lengths.

Spare cells
===========

The layout carries 694 spare cells (``spare_*``) in 16 groups near the main
units, for changes in metal only. Each group has inverters, NAND2, NOR2, an
AO22 that serves as a 2:1 multiplexer, buffers, tie cells and four clk_core
scan flops on the clk_core tree, and the group beside the AHB slave also has
four hclk flops. Their inputs are tied and their outputs open, and no chain
includes them. Release 1.1 used ten of them for the REVISION register; in
release 1.1.1 that logic is synthesized with the rest, and every spare is
free.

Power
=====

VDD and VSS are block pins on M9, as vertical stripes 1.6 um wide from
y = 1.071 um to 169.029 um. Measured from the die's west edge, the VSS
stripes are centred at 5.08 um and every 20 um after it to 245.08 um (13
stripes), and the VDD stripes at 15.08 um and every 20 um after it to
235.08 um (12 stripes). The block's own M8 stripes run east-west under them
at the same pitch and are not pins. The grid carries the supply down through
M7 straps, M6 and M5 to the followpins on M1 and M2, and to the M4 pins of
the ten SRAMs. Your grid connects to the M9 stripes.

The requirements allow a static drop of 3% of the supply on each rail at SS
(18.9 mV at 0.63 V). The block is one level, so its own analysis took the
whole 3%, from ideal supplies at its M9 pins. On the chip, the drop of your
grid up to those pins adds to the block's own, so the 3% must be shared. The
chip's share on each rail is what the block leaves of the 3% (see Figures),
carried with the block's current at each of the four channels. If the chip
needs more, the split must be agreed and the block's grid checked again
against its smaller share.

The current is the average over the testbench's workload run, with activity
taken without cell delays (so glitch power is left out) and SRAM power from
their Liberty views. Peak current and dynamic drop have not been analysed.

Release 2.0, the 1.25 GHz grade
===============================

Release 2.0 is the grade of the block for a 20 GS/s channel, with clk_core at
0.800 ns (*Drava-TRG specification*, section Release 2.0). It has the ports,
register map, event word and modes of release 1.1, and REVISION reads
0x0000_0200. It was signed off beside release 1.1.1 by one release run from
a clean checkout (run 033), which gave the figures of run 031 on the same
layout. You get its views with ``make views RELEASE=2.0``. Everything above
stays the description of release 1.1.1 unless this section gives another
value.

Outline and pins
----------------

The 2.0 block is larger than 1.1.1 and is not a drop-in replacement for it.
Its die is 257.634 x 172.530 um (44,449.6 um2), with a core of 255.474 x
170.370 um, against 253.962 x 170.100 um for 1.1.1. The pins keep the edges
and the order of 1.1, and their positions along each edge are those of 1.1
scaled by the die's growth (1.0143 on the west and east edges, 1.0145 on the
south and north edges) and put on the M4 and M5 tracks. Layers, keep-outs and
the supply pins on M9 are as for 1.1.1.

Latency and count origin
------------------------

The ``ts_`` port registers take an event at the 17th clk_core edge after the
edge that registers the last word of its block, 18 cycles (14.4 ns) with both
edges counted, one more than in 1.1.1. The testbench measures it in its
latency run (runs 029 and 031). ``ts_origin`` keeps its place, four cycles
after the edge at which the input register takes word 0, so the memory
controller's fixed delay line for the events grows by one cycle while the
count origin does not move. A drain before a COMMIT takes
effect lasts one cycle longer, because retirement empties one cycle later.

Port budgets and bounds
-----------------------

The external delays keep their absolute values, so less of each period is
left inside the block:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - External delay, maximum
     - Left inside, 1.1.1
     - Left inside, 2.0
   * - ``smp_valid``, ``smp_data``
     - 400 ps in
     - 570 ps
     - 370 ps
   * - ``ts_`` outputs
     - 550 ps out
     - 420 ps
     - 220 ps
   * - ``ahb_`` inputs and outputs
     - 2.0 ns
     - 1.88 ns
     - 1.88 ns

The reset pins and every crossing between clk_core and hclk are bounded at
0.6 ns instead of 0.7 ns, so that two bits of a Gray count that steps every
0.8 ns still arrive in order with the launch and capture skew added.

Reset rules of 2.0
------------------

The derivation of section Resets holds with the 2.0 bounds. The fall reaches
the hclk synchronizers within 0.6 ns and the cleared request reaches the
core's synchronizer within 0.6 ns, so the delays add up to 1.5 ns, and both
pins must stay low together for at least

  t_both = 3 T_hclk - 2 T_core + 1.5 ns,

which is 11.9 ns at 4 ns and 0.8 ns. That is 0.2 ns more than for 1.1.1,
because the shorter clk_core period adds 0.4 ns and the tighter bounds take
0.2 ns off. The testbench keeps the 1.1.1 sequence, which computes its
overlap with 1.7 ns from its own periods (12.172 ns with its 4.024 ns hclk and
the 0.8 ns clk_core), so it holds the pins 0.2 ns longer than the 2.0 minimum
at those periods (11.972 ns).

By the same derivation, a reset of the core alone must keep ``rst_core_n`` low
for at least 2 T_hclk - 2 T_core + 1.5 ns, which is 7.9 ns at 4 ns and
0.8 ns.

Views of 2.0
------------

``make views RELEASE=2.0`` builds the same set of views as for 1.1.1 in
``build/rev2.0/views/``, from the 2.0 final database and under
``constraints/func-2.0.sdc`` and ``shift-2.0.sdc``, so every SDC and timing
model is at 0.8 ns. Each model's header lists the figures that rest on the
typical-only SRAM views, and every pin whose arcs start or end at an SRAM is
marked as an estimate. The offset table of 2.0 is
``doc/clock_offsets_2.0.rst``: no offset is scheduled, and the worst SRAM pin
figures are +105.7 ps of setup at SS on the extrema address and +6.7 ps of hold
at FF on a bank address pin (run 032). The abstract check and the timing-model
check pass on these views (runs 031 and 032).

Clock arrivals of 2.0
---------------------

The figures come from the 2.0 final layout with the parasitics of its whole
sign-off run (run 031), read by the own clock check and ``make arrivals``
(run 032). Port budgets count from the mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - clk_core insertion to the latest sink (aim 300 ps, limit 350 ps)
     - 311.3 ps
     - n/m
   * - clk_core skew over every sink (limit 80 ps)
     - 27.5 ps
     - n/m
   * - Mean clk_core register arrival (13,763 pins)
     - 280.2 ps
     - 190.9 ps
   * - Mean clk_core SRAM arrival (10 pins)
     - 282.5 ps
     - 195.8 ps
   * - Mean hclk register arrival (381 pins)
     - 152.5 ps
     - 102.1 ps

The clk_core means are 9.3 ps (SS) and 7.5 ps (FF) later than those of
1.1.1, and the hclk means within 0.5 ps. If your chip balances clk_core to
the block's insertion, take the 2.0 figure for a 2.0 channel.

Timing model of 2.0 against 1.1.1
---------------------------------

The 2.0 models have the pins of 1.1.1, but nearly every arc moves, so time
your chip again with the 2.0 models. None of the changes comes from the
period itself: the 2.0 layout gives the same func model under the 1.1.1
constraints as under its own. They come from the 2.0 netlist, which is 91%
LVT where 1.1.1 is 88% RVT, and from its layout. ``make compare-models
RELEASE_A=1.1.1 RELEASE_B=2.0`` writes every row
(``build/compare/models_1.1.1_2.0.txt``). The rows that ask something of the
chip, at SS in func mode unless given:

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Ports
     - Arc
     - 1.1.1, 2.0
     - Cause and what you must do
   * - ``ts_`` outputs
     - clock to output
     - 500.3, 386.8 ps
     - the output registers sit beside their BUFx3 SLVT drivers. Events can
       leave 38 ps earlier at SS and 7 ps at FF, so check hold at the event
       receiver again.
   * - ``ts_`` outputs
     - output transition at 10 fF
     - 79.8, 39.0 ps
     - every output driver is a BUFx3 SLVT cell.
   * - ``ahb_`` outputs
     - clock to output, early and late
     - 351.7 and 727.6, 251.1 and 886.3 ps
     - synthesis built the response logic another way. Responses can leave
       50 ps earlier (check hold at the bus master) and read data up to
       159 ps later, still well inside the 2.0 ns budget.
   * - ``smp_`` inputs
     - setup, hold
     - -13.3 and +95.4, -70.5 and +144.5 ps
     - shorter hold-cell chains on the sample bus. ``smp_valid`` loads your
       driver with 5.1 fF instead of 0.4 fF, because its first cell lies
       63 um from the pin.
   * - scan_clk, scan_mode
     - pin capacitance
     - 4.5 and 4.6, 9.2 and 9.2 fF
     - the first cell of each lies further from its pin.
   * - clocks, shift
     - clock tree path, late
     - 301.6, 346.5 ps
     - scan_clk reaches the registers up to 45 ps later in shift mode, from a
       smaller buffer at its pin.
   * - scan_in
     - pin capacitance
     - 11.5, 1.2 fF
     - every scan input has a buffer beside its pin.

The shift-mode models of 2.0 lack 66 arcs that those of 1.1.1 have, a
negative-unate combinational arc from ``rst_ahb_n`` to each of
``ahb_hrdata[31:0]`` and ``ahb_hreadyout`` (with and without its sdf_cond),
so ``make compare-models`` fails on them. In shift mode ``rst_ahb_n`` drives
the AHB reset directly. The 1.1.1 netlist reaches one gate of the response
logic from that reset twice, once directly and once through the reject and
HRESP logic and an inverter, and the 2.0 netlist does not. Both outputs are
positive unate in the reset in either netlist, so the 1.1.1 arc can only time
a glitch, and the AHB outputs carry nothing in shift mode. No timing of your
chip depends on these arcs.

Power, drop and scan chains of 2.0
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Source
   * - Power on the workload, func, SS
     - 90.6 mW, 69.5 mW of it in the SRAMs
     - run 031, power
   * - Standard-cell power at SS, the hold cells' part
     - 21.141 mW, 0.343 mW
     - run 032, make cell-power
   * - Current at 0.63 V on the workload, SS
     - 144 mA (90.6 mW / 0.63 V)
     - derived from the power
   * - Static drop, VDD and VSS, SS, ideal supplies at the M9 pins
     - 1.98% (12.4 mV), 1.86% (11.7 mV)
     - run 031, ir
   * - Chip's share of the 3%, VDD and VSS
     - 1.02% (6.5 mV), 1.14% (7.2 mV)
     - 3% less the block's drop
   * - Scan chains
     - 15 clk_core chains of 912 or 913 flops and 1 hclk chain of 373, 913
       shift cycles to load
     - chain list view

The chains are ordered along the 2.0 clock tree, so generate the patterns of
a 2.0 channel from its own chain list, ``drava_trg_scan_chains.txt`` of the
2.0 views.

Carrying either grade
---------------------

A chip that can carry either grade must allow for these differences:

* the 2.0 outline is 3.7 um wider and 2.4 um taller, with the pins at the
  scaled positions given above, so the two abstracts do not share a
  placement site.
* an event leaves one clk_core cycle later, so the memory controller's
  delay line is set by grade.
* clk_core runs at 0.8 ns, and each crossing and reset bound inside the block
  is 0.6 ns instead of 0.7 ns. The reset overlap of both domains is 11.9 ns
  instead of 11.7 ns, and the minimum pulse of a core reset alone 7.9 ns
  instead of 7.7 ns.
* the timing models, the chain lists and the offset tables are those of the
  grade, and REVISION reads 0x0000_0200 on 2.0 and 0x0000_0101 on 1.1.1.
* the block draws 20 mW more at SS on the workload, and its drop leaves the
  chip 1.02% of the 3% on VDD instead of 1.16%.

Release 2.1 resets
==================

Release 2.1 is release 2.0 with a configuration crossing that no longer
needs both reset pins low together (*Drava-TRG specification*, section
Release 2.1). It is a metal-only change of the 2.0 layout, so the outline,
pins, clocks and port budgets of section Release 2.0, the 1.25 GHz grade
stay as they are, and REVISION reads 0x0000_0201. The two spare flops that
the change wires are linked into scan chains 14 and 15, so generate the test
patterns of a 2.1 channel from its own chain list. This section gives what
the chip must do with the reset pins of a 2.1 channel.

What the chip must provide
--------------------------

Both clocks must run during every reset. Each pin must stay low for at
least its minimum pulse:

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Pin
     - Pulse
     - Minimum
     - Formula
   * - ``rst_core_n``
     - at power-up, counted from the time both clocks run
     - 7.8 ns
     - 2 T_hclk - T_core + 0.6 ns
   * - ``rst_core_n``
     - every later pulse
     - 5.0 ns
     - T_hclk + 1.0 ns
   * - ``rst_ahb_n``
     - every pulse
     - 13.0 ns
     - 3 T_hclk + 1.0 ns

At power-up, ``rst_ahb_n`` must be low, with hclk running, at some time
before ``rst_core_n`` first rises. You need not hold the pins low together
for any length, and they may rise in either order. Keep the bus IDLE with
``ahb_hready`` high at one hclk edge at least while ``rst_ahb_n`` is low, as
section Resets asks. No other overlap or order is needed.

A pulse shorter than 1.0 ns on ``rst_core_n`` can reach the core's
synchronizer and miss the hclk copy. If a COMMIT is then waiting for its
acknowledge, BUSY stays 1 and every COMMIT gets ERROR until a core reset
that CORE_READY shows, so the reset source must not glitch.

Load rule
---------

The bus domain enters reset at the second or third hclk edge after
``rst_ahb_n`` falls. Under the pulses and the power-up order above:

* A bundle that the core loads after a core reset was committed after the
  last entry of the bus domain into reset before CORE_READY returned from
  that core reset.
* A power-up state of the request or the bundle never loads, so the core
  comes out of power-up with the reset configuration.
* A COMMIT accepted while CORE_READY still reads 1, after the core has
  already entered reset, loads after that reset, unless the bus domain
  enters reset before CORE_READY returns.
* A bus reset alone, with CORE_READY reading 1, lets a handshake in flight
  finish, and its bundle loads.
* The core never loads a mix of two bundles, or of a bundle and reset values.

When the hclk edge of a COMMIT lies within one hclk period and the 0.6 ns
crossing bound of the edge at which the bus domain enters reset, the bundle
may load or not. It loads whole if it does, and a STATUS read during the core
reset can then show BUSY = 0. Software that must know the outcome should
commit again after the resets.

A reset of one domain
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Sample bus and event port
     - AHB slave
   * - ``rst_core_n``
     - Words are discarded. ``ts_valid0``, ``ts_valid1``, ``ts_origin`` and
       both event words are 0 from the edge after the core enters reset.
       The core leaves reset disarmed with the reset configuration. A bundle
       whose request was raised across the reset loads after CORE_READY
       returns, and only then can it arm the core.
     - CORE_READY reads 0, the counts read 0 and a COMMIT write gets ERROR.
       The shadow registers keep their values. CORE_READY returns after the
       core has left reset. BUSY reads 1 until a held bundle has loaded and
       its handshake has completed.
   * - ``rst_ahb_n``
     - The core keeps its configuration and goes on. A bundle in flight still
       loads.
     - The shadow registers return to their reset values. HREADYOUT is high
       while nothing is captured. A transfer in the first cycle after the pin
       rises, or at any time before the slave leaves reset, waits with
       HREADYOUT low and is then served. BUSY reads 1 until a handshake in
       flight completes.

The ``rst_ahb_n`` row is that of release 2.0. In the ``rst_core_n`` row, a
bundle held across a core reset alone loaded in release 2.0 at the core's
first edge out of reset. In release 2.1 it loads after CORE_READY returns,
up to about 5 hclk cycles later (19 ns at the worst phases), and BUSY stays 1
until then. With CORE_READY = 0, BUSY = 1 still means that the bundle will
load and BUSY = 0 that the core comes out with the reset configuration.

Carrying 2.0 or 1.1.1 as well
-----------------------------

Release 2.1 no longer asks for the overlap t_both, but releases 2.0 and
1.1.1 still do. A chip that can carry either of them must keep holding both
pins low together, whenever both are low, for t_both = 3 T_hclk - 2 T_core +
1.5 ns with the 2.0 bounds (11.9 ns at 4 ns and 0.8 ns) and 3 T_hclk - 2 T_core
+ 1.7 ns with the 1.1.1 bounds (11.7 ns at 4 ns and 1 ns). A power-up that
meets t_both with both clocks running also meets the power-up order and the
power-up pulse of release 2.1. The minimum pulses of 5.0 ns on ``rst_core_n``
after power-up and of 13.0 ns on every ``rst_ahb_n`` pulse do not follow from
t_both, so a chip that carries 2.1 beside an older release must meet both sets
of rules. A core reset alone must then last at least 7.9 ns for 2.0 and
7.7 ns for 1.1.1 (sections Reset rules of 2.0 and Resets), longer than the
5.0 ns of 2.1.

Latest times
------------

The pulses and the power-up order are derived from the latest time of each
step with the clock phases at their worst. Each table starts from the event
given with its title and lists every step with its bound: latest for the
steps that must happen in time, earliest for the edges that close the
window, and a dash for times fixed by the case. A margin is the earliest
edge that closes a window less the latest arrival that must come before it,
and every margin must be at least one clk_core period (0.8 ns). Where a
step counts from an hclk edge that the case takes at its latest, the
earliest edges after it count from that same edge.

The tables allow for these delays between cells:

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Delay
     - Allowed
     - Source
   * - Reset pin to the asynchronous stages of each synchronizer
     - 0.7 ns
     - reset bound of the 1.0 GHz grade, which covers the 0.6 ns of the
       1.25 GHz constraints
   * - Preset or recovery to output of the asynchronous stage, setup of the
       first plain stage, and clock skew in both domains
     - 0.3 ns
     - section Resets
   * - Every crossing bit, from its launching clock pin to the capturing
       flop's data pin, setup included
     - 0.6 ns
     - crossing bound of the 1.25 GHz constraints
   * - A synchronizer stage or register within one domain
     - one period of its clock
     - single-cycle paths, met at sign-off

An arrival just after an edge is taken at the next edge, one period later,
and a release may first be taken at the edge right after the pin rises. The
worst case is power-up, whose margin is exactly one clk_core period because
the power-up pulse is the shortest that leaves one. The tightest margins
after it are the bundle against its request (1.0 ns, unchanged from release
2.0) and both resets with no overlap (3.0 ns). The tables below are the output
of ``python3 scripts/latest_time.py --rst`` at the grade's periods and bounds,
and the script exits with 1 if a margin falls below one clk_core period. Its
options ``--hclk``, ``--core``, ``--crossing``, ``--reset`` and ``--stage``
give the tables for other figures.

.. list-table:: Power-up under the order rule (time 0: both clocks run, with rst_core_n low since power-up)
   :header-rows: 1
   :widths: 58 10 10 22

   * - Step
     - Bound
     - Time (ns)
     - Formula
   * - The first hclk edge takes the reset into the hclk copy of rst_core_n
     - latest
     - 4.0
     - T_hclk
   * - Second hclk edge: core_reset_ahb asserted, the last edge at which request_sent can take a power-up value
     - latest
     - 8.0
     - 2 T_hclk
   * - That value reaches the request synchronizer
     - latest
     - 8.6
     - 2 T_hclk + 0.6 ns
   * - rst_core_n rises after the power-up pulse
     - -
     - 7.8
     - 2 T_hclk - T_core + 0.6 ns
   * - The core synchronizer takes the rise
     - earliest
     - 7.8
     - 2 T_hclk - T_core + 0.6 ns
   * - The request synchronizer's first stage must take the value by the second clk_core edge after that, so that the synchronized request has settled when the core leaves reset
     - earliest
     - 9.4
     - 2 T_hclk + T_core + 0.6 ns
   * - Margin of the power-up value
     - margin
     - 0.8
     - T_core
   * - rst_ahb_n falls, at the latest just before rst_core_n rises
     - -
     - 7.8
     - 2 T_hclk - T_core + 0.6 ns
   * - The fall reaches the first plain stage of the bus synchronizer
     - latest
     - 8.8
     - 2 T_hclk - T_core + 1.6 ns
   * - The hclk copy of rst_core_n takes the rise
     - earliest
     - 7.8
     - 2 T_hclk - T_core + 0.6 ns
   * - Last hclk edge with core_reset_ahb asserted
     - earliest
     - 19.8
     - 5 T_hclk - T_core + 0.6 ns
   * - The bus synchronizer must take the fall two hclk edges before, so that the request is cleared at that edge
     - earliest
     - 11.8
     - 3 T_hclk - T_core + 0.6 ns
   * - Margin of the request clear
     - margin
     - 3.0
     - T_hclk - 1.0 ns

.. list-table:: Core reset alone, with a request held across it (time 0: rst_core_n rises after a core reset in which request_sent was held low)
   :header-rows: 1
   :widths: 58 10 10 22

   * - Step
     - Bound
     - Time (ns)
     - Formula
   * - The rise reaches the core synchronizer
     - latest
     - 1.0
     - 1.0 ns
   * - The core synchronizer takes it
     - latest
     - 1.8
     - T_core + 1.0 ns
   * - The core leaves reset
     - latest
     - 4.2
     - 4 T_core + 1.0 ns
   * - First edge out of reset: request_seen_low is set from the low synchronized request
     - latest
     - 5.0
     - 5 T_core + 1.0 ns
   * - CORE_READY returns
     - latest
     - 17.0
     - 4 T_hclk + 1.0 ns
   * - request_sent rises again from the held request
     - latest
     - 21.0
     - 5 T_hclk + 1.0 ns
   * - It reaches the request synchronizer
     - latest
     - 21.6
     - 5 T_hclk + 1.6 ns
   * - Synchronized request high
     - latest
     - 23.2
     - 5 T_hclk + 2 T_core + 1.6 ns
   * - Capture and acknowledge
     - latest
     - 24.0
     - 5 T_hclk + 3 T_core + 1.6 ns
   * - The bundle loads
     - latest
     - 24.8
     - 5 T_hclk + 4 T_core + 1.6 ns
   * - In release 2.0 the held bundle loaded here instead
     - latest
     - 5.8
     - 6 T_core + 1.0 ns
   * - The hclk copy takes the rise
     - earliest
     - 0.0
     - 0.0 ns
   * - request_sent rises again
     - earliest
     - 16.0
     - 4 T_hclk
   * - The synchronized request can rise after two clk_core edges, the first as request_sent rises
     - earliest
     - 16.8
     - 4 T_hclk + T_core
   * - Margin of request_seen_low
     - margin
     - 11.8
     - 4 T_hclk - 4 T_core - 1.0 ns

.. list-table:: Core reset at its minimum pulse (time 0: rst_core_n falls, with a request raised and not yet acknowledged on the hclk side)
   :header-rows: 1
   :widths: 58 10 10 22

   * - Step
     - Bound
     - Time (ns)
     - Formula
   * - The fall reaches the core synchronizer
     - latest
     - 1.0
     - 1.0 ns
   * - Core reset asserted
     - latest
     - 2.6
     - 2 T_core + 1.0 ns
   * - Acknowledge cleared
     - latest
     - 3.4
     - 3 T_core + 1.0 ns
   * - The cleared acknowledge reaches the acknowledge synchronizer
     - latest
     - 4.0
     - 3 T_core + 1.6 ns
   * - rst_core_n rises after the minimum pulse
     - -
     - 5.0
     - T_hclk + 1.0 ns
   * - The hclk copy takes the rise
     - earliest
     - 5.0
     - T_hclk + 1.0 ns
   * - CORE_READY returns
     - earliest
     - 17.0
     - 4 T_hclk + 1.0 ns
   * - The acknowledge synchronizer must take the low one hclk edge before that edge
     - earliest
     - 13.0
     - 3 T_hclk + 1.0 ns
   * - Margin of the cleared acknowledge
     - margin
     - 9.0
     - 3 T_hclk - 3 T_core - 0.6 ns
   * - The hclk copy takes the fall
     - latest
     - 5.0
     - T_hclk + 1.0 ns
   * - core_reset_ahb asserted after this edge, at which a COMMIT can still raise request_sent
     - latest
     - 9.0
     - 2 T_hclk + 1.0 ns
   * - request_sent held low
     - latest
     - 13.0
     - 3 T_hclk + 1.0 ns
   * - The low reaches the request synchronizer
     - latest
     - 13.6
     - 3 T_hclk + 1.6 ns
   * - The core leaves reset
     - latest
     - 9.2
     - T_hclk + 4 T_core + 2.0 ns
   * - request_sent rises again, five hclk edges after the edge that took the fall
     - earliest
     - 25.0
     - 6 T_hclk + 1.0 ns
   * - The request synchronizer must take the low one clk_core edge before
     - earliest
     - 24.2
     - 6 T_hclk - T_core + 1.0 ns
   * - Margin of the low request
     - margin
     - 10.6
     - 3 T_hclk - T_core - 0.6 ns
   * - The core takes the request of that COMMIT, before its reset or after it, and raises the acknowledge
     - latest
     - 12.0
     - 2 T_hclk + 3 T_core + 1.6 ns
   * - The acknowledge reaches the acknowledge synchronizer
     - latest
     - 12.6
     - 2 T_hclk + 3 T_core + 2.2 ns
   * - The acknowledge synchronizer must take it two hclk edges before request_sent rises again, so that it is not taken for the answer to the request sent again
     - earliest
     - 17.0
     - 4 T_hclk + 1.0 ns
   * - Margin of the early acknowledge
     - margin
     - 4.4
     - 2 T_hclk - 3 T_core - 1.2 ns

.. list-table:: Bus reset alone, followed by a core reset (time 0: the bus synchronizer takes the fall of an rst_ahb_n pulse of the minimum length)
   :header-rows: 1
   :widths: 58 10 10 22

   * - Step
     - Bound
     - Time (ns)
     - Formula
   * - The bus domain enters reset
     - -
     - 4.0
     - T_hclk
   * - CORE_READY returns at the same edge after a core reset alone
     - -
     - 4.0
     - T_hclk
   * - request_sent rises from the held request, with the bus domain in reset
     - -
     - 8.0
     - 2 T_hclk
   * - It reaches the request synchronizer
     - latest
     - 8.6
     - 2 T_hclk + 0.6 ns
   * - Synchronized request high
     - latest
     - 10.2
     - 2 T_hclk + 2 T_core + 0.6 ns
   * - Capture and acknowledge
     - latest
     - 11.0
     - 2 T_hclk + 3 T_core + 0.6 ns
   * - The acknowledge reaches the acknowledge synchronizer
     - latest
     - 11.6
     - 2 T_hclk + 3 T_core + 1.2 ns
   * - The bus synchronizer takes the rise of rst_ahb_n
     - earliest
     - 12.0
     - 3 T_hclk
   * - Last hclk edge with the bus domain in reset
     - earliest
     - 24.0
     - 6 T_hclk
   * - A core reset that core_reset_ahb first shows at the next edge holds a request still raised
     - earliest
     - 28.0
     - 7 T_hclk
   * - The acknowledge synchronizer must take the acknowledge two hclk edges before the bus domain leaves reset, so that the request is cleared in time
     - earliest
     - 16.0
     - 4 T_hclk
   * - Margin of the handshake
     - margin
     - 4.4
     - 2 T_hclk - 3 T_core - 1.2 ns

.. list-table:: Both resets, any overlap (time 0: the later pin falls as the earlier pin rises, the limit of a zero overlap)
   :header-rows: 1
   :widths: 58 10 10 22

   * - Step
     - Bound
     - Time (ns)
     - Formula
   * - The rst_ahb_n fall reaches the bus synchronizer
     - latest
     - 1.0
     - 1.0 ns
   * - The hclk copy takes the rst_core_n rise
     - earliest
     - 0.0
     - 0.0 ns
   * - Last hclk edge with core_reset_ahb asserted
     - earliest
     - 12.0
     - 3 T_hclk
   * - The bus synchronizer must take the fall two hclk edges before
     - earliest
     - 4.0
     - T_hclk
   * - Margin with rst_ahb_n falling last
     - margin
     - 3.0
     - T_hclk - 1.0 ns
   * - The rst_core_n fall reaches the hclk copy
     - latest
     - 1.0
     - 1.0 ns
   * - The bus synchronizer takes the rst_ahb_n rise
     - earliest
     - 0.0
     - 0.0 ns
   * - Last hclk edge with the bus domain in reset
     - earliest
     - 12.0
     - 3 T_hclk
   * - The hclk copy must take the fall two hclk edges before
     - earliest
     - 4.0
     - T_hclk
   * - Margin with rst_core_n falling last
     - margin
     - 3.0
     - T_hclk - 1.0 ns

.. list-table:: COMMIT with no reset, the bundle against its request (time 0: the hclk edge of the COMMIT launches the bundle and request_sent)
   :header-rows: 1
   :widths: 58 10 10 22

   * - Step
     - Bound
     - Time (ns)
     - Formula
   * - The bundle reaches the core
     - latest
     - 0.6
     - 0.6 ns
   * - The request synchronizer takes request_sent
     - earliest
     - 0.0
     - 0.0 ns
   * - Capture, at the second clk_core edge after
     - earliest
     - 1.6
     - 2 T_core
   * - Margin of the bundle
     - margin
     - 1.0
     - 2 T_core - 0.6 ns

.. list-table:: Margins
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Margin (ns)
     - Formula
   * - Power-up under the order rule
     - 0.8
     - T_core
   * - Core reset alone, with a request held across it
     - 11.8
     - 4 T_hclk - 4 T_core - 1.0 ns
   * - Core reset at its minimum pulse
     - 4.4
     - 2 T_hclk - 3 T_core - 1.2 ns
   * - Bus reset alone, followed by a core reset
     - 4.4
     - 2 T_hclk - 3 T_core - 1.2 ns
   * - Both resets, any overlap
     - 3.0
     - T_hclk - 1.0 ns
   * - COMMIT with no reset, the bundle against its request
     - 1.0
     - 2 T_core - 0.6 ns

Release 2.1 views and timing
============================

The 2.1 views are built from the ECO database under the 2.0 constraints, so
every SDC and timing model is at 0.8 ns. ``make views RELEASE=2.1`` writes
them to ``build/rev2.1/views/``: the GDS, the LEF abstract, the Liberty
models for func and shift at SS, TT and FF, each written in a session of its
own corner, the netlists, the SPEF, the mode SDCs and the chain list. Each
model's header lists the figures that rest on the typical-only SRAM views,
and every pin whose arcs start or end at an SRAM is marked as an estimate.
The abstract check and the timing-model check pass on them (run 035).

The ECO wires spare cells that the 2.0 layout already holds and changes the
wires of 33 nets, so the outline, the pins, the clock arrivals and the power
grid are those of 2.0. Use the 2.0 tables for the clock arrivals and the
port budgets. REVISION reads 0x0000_0201.

Offsets
-------

``doc/clock_offsets_2.1.rst`` holds the offset table of 2.1. No offset is
scheduled, and its figures equal those of 2.0: the grant loop keeps
+46.4 ps of setup at SS, the bank address pins +6.7 ps of hold at FF, and
the extrema address +105.7 ps of setup at SS (run 035).

Timing model of 2.1 against 2.0
-------------------------------

``make compare-models RELEASE_A=2.0 RELEASE_B=2.1`` pairs every pin and arc
of the six models, and 15 of its 192 rows differ by more than 3 ps. Every
other arc is within 3 ps. The rows that differ, at their largest over the
table:

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 14 28

   * - Ports
     - Arc
     - Mode
     - 2.1 - 2.0
     - Cause
   * - ``ahb_`` outputs
     - clock to output, late
     - func, SS, TT, FF
     - +10.8, +7.5, +6.0 ps
     - the REVISION select is built from address decode nets, each of which
       now drives one more gate and more wire, so the read data that those
       decodes select (largest on ``ahb_hrdata[5]``) leaves later.
   * - ``ahb_`` outputs
     - clock to output, late
     - shift, SS, TT, FF
     - +39.9, +24.5, +16.2 ps
     - ``ahb_hrdata[0]`` now passes through the two REVISION gates of bit 0.
   * - ``ahb_`` outputs
     - combinational from ``rst_core_n``, early and late
     - shift, SS, TT, FF
     - up to +31.8 ps early, +11.5 ps late
     - the same gates on ``ahb_hrdata[0]`` (early) and the loaded address
       decodes (late, ``ahb_hrdata[5]``).
   * - ``rst_core_n``
     - setup to scan_clk
     - shift, SS, TT, FF
     - +12.2, +8.0, +6.4 ps
     - in shift mode the pin also reaches ``request_seen_low`` through the
       new gates, which asks for the pin earlier.

Every change makes an arc slower. The latest read data leaves 945 ps after
hclk at SS, inside the 1.88 ns that the AHB budget leaves to the block. In shift mode the AHB outputs carry nothing
that a test reads, and the reset pin is static. If your chip was timed with
the 2.0 models, time it again with the 2.1 models only for these arcs.

Power, drop and scan chains of 2.1
----------------------------------

Power on the workload is 90.6 mW at SS, as in 2.0, with 21.100 mW in the
standard cells, and the static drop is 1.98% on VDD and 1.86% on VSS
(run 035). The two spare flops that the ECO wired join chain 14, now 913
flops, and chain 15, the hclk chain, now 374 flops, so shift still takes
913 cycles. Generate the patterns of a 2.1 channel from its own chain
list, ``drava_trg_scan_chains.txt`` of the 2.1 views.

Releases 1.2 and 2.2
====================

Releases 1.2 and 2.2 change the catch-up scan alone: with the sample stream
held still at an odd write point W, the scan now searches block W - 1 as
well, and the live search starts at W (*Drava-TRG specification*, section
Catch-up scan). No port, register, response, clock, constraint or reset rule
changes, and latency is 17 cycles in 1.2 and 18 in 2.2 as before. REVISION
reads 0x0000_0102 and 0x0000_0202. Release 1.2 was laid out by the 1.1.1
flow with the pins and outline of 1.1.1, and release 2.2 by the 2.0 flow with
the pins and outline that 2.0 and 2.1 share, so each drops into its grade's
site. Every mask changes. The 1.2 layout ends with a scripted slew ECO on its
routed database, which adds 12 repeaters on the 11 scan_in nets longer than
150 um (*Drava-TRG releases*, section The slew ECO of 1.2); its views are
those of the ECO layout. Use the views, chain list and offset table of each
release (``make views RELEASE=1.2`` or ``RELEASE=2.2``,
``doc/clock_offsets_1.2.rst`` and ``doc/clock_offsets_2.2.rst``), and
generate the test patterns from the release's own chain list. The abstract
check and the timing-model check pass on both (runs 039 and 038). No offset
is scheduled in either.

Clock arrivals of 1.2 and 2.2
-----------------------------

The mean register arrivals from ``make arrivals`` on the parasitics of each
release's whole sign-off run (1.2 run 039, 2.2 run 038), against 1.1.1 (run
024) and 2.0:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arrival (ps)
     - 1.1.1
     - 1.2
     - 2.0 and 2.1
     - 2.2
   * - clk_core registers, mean at SS
     - 270.9
     - 271.6
     - 280.2 (run 032)
     - 275.3
   * - clk_core registers, mean at FF
     - 183.4
     - 184.8
     - 190.9 (run 032)
     - 188.0
   * - hclk registers, mean at SS
     - 152.5
     - 148.8
     - 152.5 (run 032)
     - 154.1
   * - clk_core insertion and skew (own clock check)
     - 301.6, 23.1
     - 306.4, 28.9
     - 311.3, 27.5
     - 304.7, 25.2

A chip whose clk_core tree was balanced to the earlier release's mean sees
the block's registers move by the difference, which the port budgets of
sections Port budgets and Port budgets and bounds absorb within their margins.

Timing models of 1.2 and 2.2
----------------------------

``make compare-models RELEASE_A=1.1.1 RELEASE_B=1.2`` pairs every pin and
arc of the six models and passes, on the views of the 1.2 ECO layout (run
039). ``make compare-models RELEASE_A=2.1
RELEASE_B=2.2`` pairs every pin and arc of the functional models (385 pins,
717 arcs) and fails in shift mode on 2 combinational arcs from ``rst_ahb_n``
to ``ahb_hresp`` that only 2.2 has, with and without their condition. In
shift mode the bus reset pin is static and the AHB outputs carry nothing that
a test reads, so the arcs time nothing that the chip uses. Read the tables
``build/compare/models_1.1.1_1.2.txt`` and ``models_2.1_2.2.txt`` for every
other arc.

Power, drop and scan chains of 1.2 and 2.2
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (1.2 run 039, 2.2 run 038)
     - 1.2
     - 2.2
   * - Power on the workload at SS; standard cells
     - 70.5 mW; 14.606 mW
     - 89.9 mW; 20.446 mW
   * - Static drop at SS, VDD and VSS
     - 2.08%, 1.87%
     - 2.04%, 1.85%
   * - Scan chains, longest, shift cycles
     - 15 of 870 or 871 and one of 373 flops, 871
     - 15 of 913 and one of 374 flops, 913

Figures
=======

Every figure below is from run 024, the whole sign-off run of the 1.1.1
layout (out folder ``full-1.1.1``), unless the source says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Source
   * - Power on the workload, func, SS
     - 70.4 mW, 55.8 mW of it in the SRAMs
     - sign-off out full-1.1.1, power
   * - Current at 0.63 V on the workload, SS
     - 112 mA (70.4 mW / 0.63 V)
     - derived from the power
   * - Static drop, VDD, SS, ideal supplies at the M9 pins
     - 1.84% (11.6 mV)
     - sign-off out full-1.1.1, ir
   * - Static drop, VSS, SS, ideal supplies at the M9 pins
     - 1.47% (9.3 mV)
     - sign-off out full-1.1.1, ir
   * - Chip's share of the 3%, VDD
     - 1.16% (7.3 mV)
     - 3% less the VDD drop
   * - Chip's share of the 3%, VSS
     - 1.53% (9.6 mV)
     - 3% less the VSS drop
   * - Setup slack, func, SS
     - +58.1 ps
     - sign-off out full-1.1.1, slack
   * - Output setup slack, ``ts_`` ports, func, SS
     - +172.8 ps
     - sign-off out full-1.1.1, slack
   * - Hold slack, both modes, FF
     - +9.7 ps
     - sign-off out full-1.1.1, slack
   * - Setup and recovery slack, shift, SS
     - +495.9 ps (reset recovery)
     - sign-off out full-1.1.1, slack
   * - Clock-pin slew, TT
     - 32.7 ps (limit 60)
     - sign-off out full-1.1.1, clocks
   * - Latency from the edge that registers the last word of a block to its event at the east pins, both edges counted, without contention
     - 17 clk_core cycles
     - sign-off out full-1.1.1, bench
   * - Cells placed, cell area, utilization
     - 66,374 (694 spares), 10,520 um2, 55.2%
     - sign-off out full-1.1.1, placement
   * - Signal wire per layer
     - M2 to M7 only, none on M1, M8, M9
     - sign-off out full-1.1.1, routing
