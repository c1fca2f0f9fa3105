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

The hand-off layout is that of release 1.1, which adds the REVISION register
to the layout of release 1.0 by a change of M1 to M3 alone (*Drava-TRG
release 1.1, metal-only change*). It passed the whole sign-off of run 018
with the out folder ``full-1.1``. The 1.0 layout, built from 8f1302b, passed
that of run 016 with the out folder ``full``. The change moves no cell, pin
or clock wire, so the figures measured on the 1.0 layout in this guide hold
for 1.1 too, to the digits shown, except where a table says otherwise. Each
figure stands once, in a table that names its source. Figures that rest on
the typical-only SRAM timing view are estimates.

Views
=====


``make views`` builds the views of release 1.1 in ``build/rev1.1/views/`` from
the ECO database, and ``make views RELEASE=1.0`` those of release 1.0 in
``build/views/`` from the 1.0 final database. The abstracts of the two
releases have the same pins and shapes. It takes about a minute and a half on four threads once
the layout exists, and ``make signoff`` builds them first. The figures in
this section come from the views of run 016.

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
   * - Scan chain order
     - ``build/place/scan_chains.txt``
     - chain, clock, length, first and last flop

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
     - 280.9
     - 251.3 to 282.9
   * - clk_core
     - TT
     - 220.9
     - 200.5 to 226.1
   * - clk_core
     - FF
     - 189.2
     - 172.1 to 196.4
   * - hclk
     - SS
     - 149.4
     - 130.6 to 140.6
   * - hclk
     - TT
     - 116.2
     - 102.9 to 110.8
   * - hclk
     - FF
     - 98.7
     - 88.4 to 95.4
   * - scan_clk (shift)
     - SS, TT, FF
     - 303.9, 229.3, 189.4
     -

The mean arrival includes the BUFx2 that drives the clock pin, and the
insertion does not. The clk_core figures stay within the 350 ps that the
chip may assume.

Model accuracy
--------------

``make check-timing-model`` times each model in a one-instance wrapper under
the same constraints and compares it with flat timing of the routed netlist
and SPEF, one corner a session. Every port class agreed within 3 ps at SS
and FF in run 016, in setup and hold. ``make check-abstract`` compares the
abstract with the final DEF and reads it in the router.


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
   * - clk_core, mean arrival over the register clock pins
     - 284.3
     - 223.9
     - 192.2
     - run 016, sign-off out full, clocks
   * - clk_core, earliest and latest of 13,126 register clock pins
     - 273.3, 293.4
     - 216.6, 233.5
     - 184.0, 202.2
     - run 016, sign-off out full, timing
   * - clk_core, largest distance of one of the 266 port registers from
       that mean
     - 6.7
     - 5.1
     - 5.9
     - run 016, sign-off out full, clocks
   * - clk_core, insertion to the latest of 13,136 sinks (SRAMs included),
       late derate
     - 312.4
     - not run
     - not run
     - run 016, own clock check
   * - clk_core, skew over the same sinks
     - 22.9
     - not run
     - not run
     - run 016, own clock check
   * - hclk, mean arrival over the register clock pins
     - 150.0
     - 116.7
     - 99.2
     - run 016, sign-off out full, clocks
   * - hclk, spread of 381 register clock pins
     - 3.4
     - 2.7
     - 3.2
     - run 016, sign-off out full, timing
   * - scan_clk in shift mode, mean arrival over the register clock pins
     - 305.0
     - 230.6
     - 191.1
     - run 016, sign-off out full, clocks
   * - scan_clk in shift mode, spread of all 13,507 register clock pins
     - 53.5
     - 30.7
     - 18.2
     - run 016, sign-off out full, timing

The own clock check extracts the wires with the flow's tools and applies the
5% late derate, so its figures lie above the sign-off run's. The mean arrival
is the figure that the port budgets count from, and the one written into the
SDC of the views. The port registers lie within a few picoseconds of it.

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

At power-up you must hold both pins low together for at least four hclk
cycles (16 clk_core cycles) with both clocks running. While ``rst_ahb_n`` is
low, keep the bus IDLE with ``ahb_hready`` high at one hclk edge at least. The
address-phase registers have no reset, so a bus that loops HREADYOUT straight
back to HREADY without a default slave can start from a transfer that was
never sent.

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

When both domains are in reset together, a configuration handshake in flight
is dropped and no bundle loads. The testbench uses core reset pulses of 30 to
40 clk_core cycles and fabric reset pulses of 3 to 6 hclk cycles. Shorter
pulses have not been verified.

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

.. list-table:: Chains of run 016 (placed scan chain order)
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Domain
     - Flops
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - clk_core
     - 871 each
   * - 2, 5, 8, 11, 14
     - clk_core
     - 870 each
   * - 15
     - hclk
     - 373

A load takes as many scan_clk cycles as the longest chain has flops, 8.71 us
at 100 MHz with these lengths.

Spare cells
===========

The layout carries 694 spare cells (``spare_*``) in 16 groups near the main
units, for changes in metal only. Each group has inverters, NAND2, NOR2, an
AO22 that serves as a 2:1 multiplexer, buffers, tie cells and four clk_core
scan flops on the clk_core tree, and the group beside the AHB slave also has
four hclk flops. Their inputs are tied and their outputs open, and no chain
includes them.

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

Figures
=======

Every figure below is from run 016 and the whole sign-off run of its layout
(out folder ``full``), unless the source says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Source
   * - Power on the workload, func, SS
     - 70.4 mW, 55.8 mW of it in the SRAMs
     - sign-off out full, power
   * - Current at 0.63 V on the workload, SS
     - 112 mA (70.4 mW / 0.63 V)
     - derived from the power
   * - Static drop, VDD, SS, ideal supplies at the M9 pins
     - 2.15% (13.6 mV)
     - sign-off out full, ir
   * - Static drop, VSS, SS, ideal supplies at the M9 pins
     - 1.59% (10.0 mV)
     - sign-off out full, ir
   * - Chip's share of the 3%, VDD
     - 0.85% (5.3 mV)
     - 3% less the VDD drop
   * - Chip's share of the 3%, VSS
     - 1.41% (8.9 mV)
     - 3% less the VSS drop
   * - Setup slack, func, SS
     - +60.8 ps
     - sign-off out full, slack
   * - Output setup slack, ``ts_`` ports, func, SS
     - +211.3 ps
     - sign-off out full, slack
   * - Hold slack, both modes, FF
     - +13.8 ps
     - sign-off out full, slack
   * - Setup slack, shift, SS
     - +625.1 ps
     - sign-off out full, slack
   * - Clock-pin slew, TT
     - 34.6 ps (limit 60)
     - sign-off out full, clocks
   * - Latency from the edge that registers the last word of a block to its
       event at the east pins, both edges counted, without contention
     - 17 clk_core cycles
     - sign-off out full, bench
   * - Cells placed, cell area, utilization
     - 73,656 (694 spares), 10,870 um2, 56.0%
     - sign-off out full, placement
   * - Signal wire per layer
     - M2 to M7 only, none on M1, M8, M9
     - sign-off out full, routing
