=====================
Drava-TRG integration
=====================

Drava-TRG is hardened as one block, ``drava_trg``, and the chip carries four
of them, one per input channel. Each takes its channel's sample bus from the
deserializer on the west edge, sends time-stamp events to the acquisition
memory controller from the east edge and is configured over AHB-Lite from the
north edge. This guide gives what you receive for chip integration and what
the chip must provide. The ports and registers are specified in *Drava-TRG
interface* and the behaviour in *Drava-TRG specification*.

The routed block passed a whole sign-off run, but the LEF abstract, the
Liberty timing model and the SPEF are not yet built by ``make``, so those
views below do not exist yet. Figures that rest on the typical-only SRAM
timing view are estimates.

Views
=====

``make`` (or ``make all``) runs synthesis, the floorplan, global placement
with scan stitching, repair at placement, the layout picture and the
floorplan check, in about two and a half minutes. Every output lands in
``build/`` and each stage reruns only when its inputs change. The tools that
run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - View
     - Target
     - File
     - State
   * - Netlist, synthesized
     - ``make synth``
     - ``build/synth/drava_trg.v``
     - available
   * - Netlist, placed, scan stitched
     - ``make place``
     - ``build/place/placed.v``
     - available
   * - Placed layout (DEF)
     - ``make place``
     - ``build/place/placed.def``
     - available, no clock tree, not routed
   * - Scan chain order
     - ``make place``
     - ``build/place/scan_chains.txt``
     - available
   * - SDC, functional mode
     - none, source file
     - ``constraints/func.sdc``
     - available
   * - SDC, shift mode
     - none, source file
     - ``constraints/shift.sdc``
     - available
   * - Routed layout (ODB, DEF) and netlist
     - ``make final``
     - ``build/final/drava_trg.def``, ``build/final/drava_trg.v``
     - available
   * - GDS
     - ``make gds``
     - ``build/final/drava_trg.gds``
     - available
   * - LEF abstract
     - none yet
     -
     - to come
   * - Liberty timing model
     - none yet
     -
     - to come, one corner for each run
   * - SPEF
     - none yet
     -
     - to come (the sign-off run extracts its own)
   * - Clock offset table
     - none, source file
     - ``doc/clock_offsets.rst``
     - available, no offset scheduled

The SDC files take the mean clock arrival at the port registers from the
sign-off installation's SDC procedures, which must be readable where you load
them. Before the clock tree is built, that arrival is the ideal clock.

Outline and pins
================

The die is 253.96 x 170.10 um, with a core of 251.8 x 167.9 um inside a
margin of 1.08 um. The outline is derived from the synthesized cell area at
every run and is frozen at RTL freeze. Pins are placed inside fixed regions,
and their positions within a region can move until then. The positions below
are those of the present placement, from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 36 12 34 18

   * - Pins
     - Side
     - Position (um)
     - Layer
   * - ``clk_core``, ``rst_core_n``
     - west
     - 4.9 and 5.0 up
     - M4
   * - ``smp_valid``, ``smp_data``
     - west
     - 25.5 to 37.7 up, in bit order
     - M4
   * - ``ts_origin``, ``ts_valid0``, ``ts_valid1``, ``ts_event0``,
       ``ts_event1``
     - east
     - 131.9 to 144.4 up, in bit order
     - M4
   * - ``hclk``, ``rst_ahb_n``, ``ahb_`` pins
     - north
     - 48.0 to 135.8 across
     - M5
   * - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in``
     - south
     - 0.8 to 28.0 across
     - M5
   * - ``scan_out``
     - south
     - 213.8 to 215.2 across
     - M5

The regions are the west edge below half height for the sample bus, the east
edge above half height for the event port, the north edge from 48 um to
190 um for the AHB slave, and the south edge west and east of the bank row
for the scan inputs and outputs. The block routes signals on M2 to M7 and
uses M8 and M9 for power, so you must not route over it.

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
``clk_core`` pin to its latest sink, scheduled offsets included, with at
most 80 ps of skew apart from those offsets. The block's own target is
300 ps. The limit lets you balance the four channels and their neighbours on
one figure. Until the routed tree and the timing model exist, assume 350 ps
for each channel. The offset table will list every scheduled offset, within
+/-100 ps, with the paths it serves.

Port budgets
============

Every external delay is counted from the mean clock arrival at the block's
port registers, not from its clock pin. The sample and event port registers
are LVT and sit beside their pins. The chip must therefore launch the sample
bus and capture the events on clocks balanced with the arrival inside the
block, which is the clock pin's arrival plus the block's insertion delay.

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
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 2.0 ns each way
     - 7.88 ns
     - BUFx2, 5 fF

Every minimum external delay is zero. The chip must therefore not change the
sample bus before the mean clock arrival inside the block, and the memory
controller must not need an event held after it. The internal figure is the period less the external delay
and the setup uncertainty (30 ps on clk_core, 120 ps on hclk and scan_clk).

Resets
======

``rst_core_n`` and ``rst_ahb_n`` are active low and asynchronous. Each
enters a reset synchronizer in its own domain, and ``rst_core_n`` also
enters one on hclk that drives CORE_READY. A domain enters reset at the
second or third edge of its clock after its pin falls and leaves it at the
fourth or fifth edge after the pin rises. The clocks must run during reset,
because every register behind the synchronizers resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - What the chip must do
   * - Power-up
     - Hold both pins low together for at least four hclk cycles (16
       clk_core cycles) with both clocks running. This also clears a
       configuration handshake left from before.
   * - Core reset alone
     - Pulse rst_core_n. The testbench uses pulses of 30 to 40 clk_core
       cycles. Software must wait for STATUS.CORE_READY to read 1 before it
       writes COMMIT.
   * - Fabric reset alone
     - Pulse rst_ahb_n. The testbench uses pulses of 3 to 6 hclk cycles.
   * - AHB during rst_ahb_n
     - Keep the bus IDLE, with ``ahb_hready`` high at one hclk edge at
       least. The address-phase registers have no reset, so a bus that
       loops HREADYOUT straight back to HREADY without a default slave can
       start from a transfer that was never sent.

While nothing is captured, HREADYOUT is high during the reset. A transfer
that arrives in the first cycle after rst_ahb_n rises, or at any time before
the slave leaves reset, is held with HREADYOUT low and then served. After a
core reset, the core is disarmed with the reset configuration, ``ts_origin``
marks the first valid word and software must commit a configuration again.
Pulses shorter than those of the testbench have not been verified.

Count origin
============

``ts_origin`` is high for exactly one clk_core cycle, four cycles after the
edge at which the input register takes word 0, the first valid word after
the core reset. It pulses once after each core reset. The sample field of
every event counts valid samples from word 0, so the memory controller takes
each channel's pulse as that channel's count origin. Channels released from
reset by one pin edge can still take word 0 at different clk_core edges,
because each release passes its own synchronizer, so you must align on each
channel's own pulse.

An event leaves 17 clk_core cycles after the edge that registers the last
word of its block, counting both edges, when nothing contends for it. This
latency is fixed, and the memory controller can align its record with a fixed
delay line.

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

There are 16 chains. Fifteen on clk_core hold 870 or 871 flops each and one on
hclk holds 373, so a load takes 871 scan_clk cycles (8.7 us). The flops have
only a QN output, so every stage inverts. The six asynchronous stages of the
reset synchronizers are not in the chains. In scan_mode each reset pin drives
its domain's reset directly. Capture runs on the functional clocks, and the
tester stops both while scan_en changes.

Power
=====

VDD and VSS are block pins on M9, as vertical stripes 1.6 um wide over the
full core height. VSS stripes lie at 5.08 um and every 20 um after it, to
245.08 um (13 stripes), and VDD stripes at 15.08 um and every 20 um after it,
to 235.08 um (12 stripes), measured from the west edge of the die. The
block's grid carries the supply down through M8, M7 straps, M6 and M5 to the
followpins on M1 and M2, and to the M4 pins of the ten SRAMs. Your grid
connects to the M9 stripes.

The static IR drop is held to 3% of the supply on each rail at SS (18.9 mV at
0.63 V), with 3.0 mW for each 256x128 macro and 1.5 mW for each 256x64 macro,
27 mW together. The block's analysis takes the whole 3% from ideal supplies
at its M9 pins. The chip grid's drop to those pins adds to it, so the share
of each level has still to be agreed. The logic power will come from the
activity of the testbench's workload run and is not measured yet.

Hand-off views
==============

``make views`` builds the views of the routed block in ``build/views/`` from
the final database. It takes about a minute and a half on four threads once
the layout exists, and ``make signoff`` builds them first. The figures in
this section come from run 012 on the layout of run 010.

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
     - 266.1
     - 236.7 to 267.2
   * - clk_core
     - TT
     - 209.2
     - 187.9 to 211.9
   * - clk_core
     - FF
     - 179.4
     - 162.0 to 183.0
   * - hclk
     - SS
     - 148.0
     - 127.8 to 138.1
   * - hclk
     - TT
     - 115.3
     - 101.4 to 109.1
   * - hclk
     - FF
     - 98.2
     - 87.7 to 95.1
   * - scan_clk (shift)
     - SS, TT, FF
     - 305.0, 226.4, 185.0
     -

The mean arrival includes the BUFx2 that drives the clock pin, and the
insertion does not. The clk_core figures stay within the 350 ps that the
chip may assume.

Model accuracy
--------------

``make check-timing-model`` times each model in a one-instance wrapper under
the same constraints and compares it with flat timing of the routed netlist
and SPEF, one corner a session. Every port class agreed within 3 ps at SS
and FF in run 012, in setup and hold. ``make check-abstract`` compares the
abstract with the final DEF and reads it in the router.
