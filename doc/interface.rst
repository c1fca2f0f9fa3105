===================
Drava-TRG interface
===================

``drava_trg`` has one interface on each edge. The sample bus from the
deserializer enters on the west, time-stamp events leave on the east toward
the acquisition memory controller, the AHB-Lite slave sits on the north and
the scan port on the south. This document gives what you see at the ports and
registers. The behaviour behind them is given in *Drava-TRG specification*.
The top has one parameter, NUM_ENGINES = 2, which is never overridden.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 22 46

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk_core
     - in
     - 1
     - west, south end
     - core clock, 1.0 GHz
   * - rst_core_n
     - in
     - 1
     - west, south end
     - core reset, active low, asynchronous
   * - hclk
     - in
     - 1
     - north
     - fabric clock, 250 MHz, asynchronous to clk_core
   * - rst_ahb_n
     - in
     - 1
     - north
     - fabric reset, active low, asynchronous
   * - scan_clk
     - in
     - 1
     - south
     - scan shift clock, 100 MHz

clk_core may run at any period from the grade's own (1.0 ns or 0.8 ns) to
2.5 ns, or to 1.7 ns in releases 2.1 and 2.2, and hclk at any period from
4 ns to 20 ns. The reset figures then follow their formulas in T_hclk and T_core
(*Drava-TRG integration*, sections Resets and Release 2.1 resets).

Sample bus (west edge, south half, clk_core)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - smp_valid
     - in
     - 1
     - a word of sixteen samples is on smp_data
   * - smp_data
     - in
     - 128
     - sample k at bits 8k+7:8k, k = 0 oldest, unsigned 8-bit

The input register takes smp_valid and smp_data at every clk_core edge. There
is no backpressure, so every valid word is taken. A word with smp_valid low is
ignored and not counted. Words that arrive while the core is in reset are
discarded. The first valid word taken after the core leaves reset is word 0.

Event port (east edge, north half, clk_core)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ts_valid0
     - out
     - 1
     - lane 0 carries an event
   * - ts_event0
     - out
     - 64
     - lane 0 event, the earlier of the cycle
   * - ts_valid1
     - out
     - 1
     - lane 1 carries an event, only together with ts_valid0
   * - ts_event1
     - out
     - 64
     - lane 1 event, the later of the cycle
   * - ts_origin
     - out
     - 1
     - count-origin pulse

Every output comes straight from a port register. There is no backpressure,
so the memory controller must take every event in the cycle it is shown. An
event word is zero while its valid is low.

.. list-table:: Event word
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - SAMPLE
     - sample number of s(i-1), or of s(i) when the crossing lands exactly on
       s(i)
   * - 53:48
     - FRACTION
     - time after SAMPLE in 1/64 sample, truncated
   * - 54
     - RISING
     - the event is a rising crossing
   * - 55
     - FALLING
     - the event is a falling crossing
   * - 56
     - CATCHUP
     - the block was found by the catch-up scan
   * - 57
     - LOSS
     - a candidate was lost since the previous event sent
   * - 63:58
     -
     - zero

Exactly one of RISING and FALLING is set in a valid event. If word 0 is taken
by the input register at clk_core edge k, ts_origin is high for exactly the
cycle after edge k + 4 and low at every other time. It pulses once after each
core reset, when the first valid word arrives.

AHB-Lite slave (north edge, hclk)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ahb_hsel
     - in
     - 1
     - slave select
   * - ahb_haddr
     - in
     - 12
     - byte address in a 4 KiB window
   * - ahb_htrans
     - in
     - 2
     - transfer type. NONSEQ and SEQ are served alike.
   * - ahb_hwrite
     - in
     - 1
     - write
   * - ahb_hsize
     - in
     - 3
     - only word transfers (3'b010) are accepted
   * - ahb_hwdata
     - in
     - 32
     - write data
   * - ahb_hready
     - in
     - 1
     - the previous transfer on the bus completes
   * - ahb_hreadyout
     - out
     - 1
     - this slave's transfer completes
   * - ahb_hresp
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ahb_hrdata
     - out
     - 32
     - read data, zero except in the data phase of an OKAY read

Scan (south edge, outside the bank row)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - scan_en
     - in
     - 1
     - shift enable. Selects scan_clk at both clock roots and enables every
       clock gate.
   * - scan_mode
     - in
     - 1
     - test mode. The reset pins then drive the domain resets directly.
   * - scan_in
     - in
     - 16
     - chain inputs, unread in the RTL and stitched in layout
   * - scan_out
     - out
     - 16
     - chain outputs, tied low in the RTL and stitched in layout

In functional mode scan_en and scan_mode are held at 0. In shift mode both are
1, and the tester stops both functional clocks while scan_en changes.

Port timing
===========

External delays are counted from the mean clock arrival at the port registers,
so insertion delay does not enter them. Every minimum delay is zero. The
internal budget is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 16 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Internal budget
     - Drive or load
   * - smp_valid, smp_data
     - clk_core
     - 400 ps
     -
     - 570 ps
     - BUFx2
   * - ts_valid0/1, ts_event0/1, ts_origin
     - clk_core
     -
     - 550 ps
     - 420 ps
     - 10 fF
   * - ``ahb_`` inputs
     - hclk
     - 2.0 ns
     -
     - 1.88 ns
     - BUFx2
   * - ``ahb_`` outputs
     - hclk
     -
     - 2.0 ns
     - 1.88 ns
     - 5 fF
   * - scan_in, scan_out (shift mode)
     - scan_clk
     - 2.0 ns
     - 2.0 ns
     - 7.88 ns
     - BUFx2, 5 fF

The reset pins are asynchronous and go only to reset synchronizers. In shift
mode every other functional port is timed on scan_clk with 2.0 ns each way.
Clocks, resets and the scan controls are driven by BUFx2 and loaded with 5 fF
in both modes.

AHB transfers
=============

A transfer is a cycle with HSEL high, HTRANS NONSEQ or SEQ and HREADY high. An
OKAY transfer completes with no wait state. A write takes effect at the end of
its data phase, so a read in the next transfer returns the new value. A read
returns the register's value during its data phase. IDLE and BUSY cycles get
an OKAY with no wait state and do nothing. HREADYOUT is high and HRESP low in
every cycle in which no transfer of this slave is in its data phase.

A transfer gets a two-cycle ERROR response, and does nothing, when:

* HSIZE is not a word,
* HADDR is not one of the mapped offsets below, which includes any HADDR with
  bits 1:0 not zero,
* it is a write to COMMIT while BUSY or while CORE_READY reads 0. This is
  decided from the address phase alone, so it holds whatever the write data.

In the first ERROR cycle HREADYOUT is low and HRESP high, and in the second
both are high.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 18 36

   * - Offset
     - Name
     - Access
     - Reset
     - Use
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0002
     - arm bit and edge select
   * - 0x004
     - LEVEL
     - RW
     - 0x0000_0480
     - trigger level and hysteresis
   * - 0x008
     - HOLDOFF
     - RW
     - 0x0000_0000
     - holdoff in samples
   * - 0x00C
     - COMMIT
     - W1, R
     - 0x0000_0000
     - send the configuration, read BUSY
   * - 0x010
     - STATUS
     - RO
     - see fields
     - core ready and handshake busy
   * - 0x014
     - EVENT_COUNT
     - RO
     - 0x0000_0000
     - events sent
   * - 0x018
     - LOSS_COUNT
     - RO
     - 0x0000_0000
     - candidates lost
   * - 0x01C
     - REVISION
     - RO
     - see Revisions
     - block revision (from release 1.1)

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 10 14 10 50

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CTRL
     - 0
     - ENABLE
     - 0
     - the trigger is armed by a commit with this bit set
   * - CTRL
     - 1
     - RISE_EN
     - 1
     - rising machine enabled
   * - CTRL
     - 2
     - FALL_EN
     - 0
     - falling machine enabled
   * - LEVEL
     - 7:0
     - LEVEL
     - 0x80
     - trigger level L
   * - LEVEL
     - 15:8
     - HYST
     - 0x04
     - hysteresis H
   * - HOLDOFF
     - 23:0
     - HOLDOFF
     - 0
     - holdoff in samples
   * - COMMIT
     - 0
     - COMMIT / BUSY
     - 0
     - writing 1 sends CTRL, LEVEL and HOLDOFF to the core. Reads return BUSY.
   * - STATUS
     - 0
     - CORE_READY
     - live
     - 1 when the core is out of reset, as seen on hclk
   * - STATUS
     - 1
     - BUSY
     - 0
     - a configuration handshake is in flight. A fabric reset does not clear
       it while one is. While CORE_READY reads 0, BUSY shows only whether the
       request is still raised.
   * - EVENT_COUNT
     - 31:0
     - EVENT_COUNT
     - 0
     - events sent, both lanes, modulo 2^32
   * - LOSS_COUNT
     - 31:0
     - LOSS_COUNT
     - 0
     - candidates lost, modulo 2^32
   * - REVISION
     - 15:8
     - MAJOR
     - 0x01
     - major revision of the block
   * - REVISION
     - 7:0
     - MINOR
     - 0x01
     - minor revision of the block

Bits not listed read 0 and ignore writes. Writes to STATUS, EVENT_COUNT,
LOSS_COUNT and REVISION are ignored with OKAY. A write of 0 to COMMIT has no
effect.

CTRL, LEVEL and HOLDOFF are shadow registers on hclk. Nothing changes in the
core until you write 1 to COMMIT, and a read returns the shadow value, not the
one in force. The COMMIT write captures all three shadows as one bundle and
sets BUSY. BUSY falls when the four-phase handshake has completed. The core
has then received the bundle, which takes effect at the next block boundary
once the events of the earlier blocks have drained. To change the
configuration you write the shadows, write 1 to COMMIT and poll BUSY until it
reads 0.

EVENT_COUNT and LOSS_COUNT count from the later of the core's reset and the
end of the fabric's reset. A read includes every event sent and every loss
more than four hclk cycles before the end of its data phase, and none after
that end. After a fabric reset, every event and loss after the release of
rst_ahb_n is counted, and those of the last four hclk cycles before the
release may or may not be. A count read whose data phase ends at the first
hclk edge after the slave leaves reset returns 0.

Revisions
=========

REVISION tells software which release of the block it is talking to. It is a
constant, so it reads the same during and after either reset. Release 1.0 has
no REVISION register, and a word read of 0x01C gets the two-cycle ERROR
response there like any other unmapped offset. Read 0x01C once and take an
ERROR response as release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Release
     - Word read of 0x01C
     - Differences at the ports
   * - 1.0
     - ERROR
     - first release
   * - 1.1
     - OKAY, 0x0000_0101
     - REVISION is mapped. Everything else is as in 1.0, including the ERROR
       response to a non-word access of 0x01C and to every unmapped offset
       from 0x020 up.
   * - 2.0
     - OKAY, 0x0000_0200
     - the 1.25 GHz grade: clk_core at 0.8 ns, and each event one cycle
       later than in 1.1 (*Drava-TRG integration*, section Release 2.0, the
       1.25 GHz grade). Ports, registers, responses and the event word are
       those of 1.1.
   * - 2.1
     - OKAY, 0x0000_0201
     - 2.0 with a configuration crossing that takes the two reset pins in any
       order (*Drava-TRG integration*, section Release 2.1 resets).
   * - 1.2
     - OKAY, 0x0000_0102
     - 1.1 with the catch-up scan searching every complete block while the
       sample stream stops in the second block of an extrema entry
       (*Drava-TRG specification*, section Catch-up scan).
   * - 2.2
     - OKAY, 0x0000_0202
     - 2.1 with the catch-up change of 1.2.

Release 1.1 was made by a change in the metal layers only, on the layout of
release 1.0, so both releases have the same outline, pins and abstract.
Release 1.1.1 is a new layout of the 1.1 RTL and reads 0x0000_0101 as 1.1
does. Releases 1.2 and 2.2 are new layouts with the pins and outline of 1.1.1
and 2.0.

Resets at the ports
===================

Each domain enters and leaves reset a few edges of its own clock after its pin
changes, as given in *Drava-TRG specification*, section Resets. While a domain
is in reset no port accepts a transfer into it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - In reset, and the first access after it
   * - Sample bus
     - Words are discarded during a core reset. After it the first valid word
       is word 0, marked by ts_origin.
   * - Event port
     - ts_valid0, ts_valid1, ts_origin and both event words are 0 from the
       edge after the core enters reset. Before that edge, events of the run
       that is ending may still leave, and each is correct. No event follows
       the reset until a COMMIT arms the core.
   * - AHB slave
     - The bus must be IDLE while rst_ahb_n is low, with HREADY high at one
       hclk edge at least, and HREADYOUT is then high. A transfer in the first
       cycle after rst_ahb_n rises, or in any cycle before the slave leaves
       reset, is captured and its data phase waits with HREADYOUT low until
       the slave leaves reset. It then completes as usual.
   * - Configuration
     - During a core reset CORE_READY reads 0 and a COMMIT write gets ERROR.
       After it the first COMMIT is accepted once CORE_READY reads 1.
       CORE_READY rises only after the core has left reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Write to CTRL, LEVEL or HOLDOFF during a handshake
     - OKAY. The shadow register changes, the bundle in flight does not, and
       the new value goes with the next COMMIT.
   * - COMMIT write while BUSY
     - ERROR. Nothing starts and the bundle in flight is unchanged. A COMMIT
       write in the transfer right after an accepted COMMIT gets ERROR.
   * - COMMIT write while the core is in reset
     - ERROR, because CORE_READY reads 0.
   * - Core reset after a COMMIT was accepted
     - Decided by STATUS during the reset. If it reads CORE_READY = 0 and
       BUSY = 1, the handshake completes after the core leaves reset and the
       bundle loads then, arming the core if its ENABLE is 1. If it reads
       BUSY = 0, the bundle had loaded before the reset and the core comes
       out with the reset configuration. This holds for every core reset that
       meets its minimum pulse (*Drava-TRG integration*, section Resets).
   * - Fabric reset during a handshake
     - The handshake completes and the bundle loads. The shadow registers
       return to their reset values, and BUSY reads 1 after the reset until
       the handshake completes.
   * - Both resets during a handshake
     - The handshake is dropped, no bundle loads and BUSY reads 0 after the
       resets.
   * - COMMIT while armed
     - The search stops at the next even block B and the blocks before B
       drain under the old values. The new values load with both machines
       disarmed and the holdoff cleared. With ENABLE = 1 the search resumes
       at B, and with ENABLE = 0 the core stays disarmed.
   * - COMMIT with ENABLE = 1 while disarmed
     - The core arms and the catch-up scan starts at max(0, W - 960), rounded
       down to an even block.
   * - A second COMMIT while the first waits for its drain
     - The later values load at the same block boundary.
   * - Live candidate while the queue is full
     - The candidate is dropped and LOSS_COUNT counts it. The next event
       sent has LOSS set. A catch-up candidate is never dropped, because the
       scan stalls instead.
   * - Candidate whose block was overwritten before its read
     - As a dropped candidate, counted when it retires.
   * - Read and write of one bank in one cycle
     - Never happens. The ring writes a word three cycles after the input
       register takes it, and the arbiter withholds grants to the pair of the
       word in the input register while that word is valid. With smp_valid
       low no pair is withheld, so a catch-up scan or a drain goes on while
       the stream stops.
   * - Two candidates of one bank pair in one cycle
     - Only the older is granted. The younger waits in the queue, and events
       still leave in time order.
   * - Catch-up read and write of one extrema macro
     - Never in one cycle. The writer holds its entry for up to two cycles
       and writes while the scan reads the other macro, so the scan never
       waits. At the hand-over the scan takes the held entry from the
       writer's register.
   * - Count read during a core reset
     - Returns the count before the reset or 0, never another value. From the
       time CORE_READY reads 0 the counts read 0 until events are counted
       after the reset.
   * - Count read while events are sent
     - The order is free within four hclk cycles, as given under the register
       map.
   * - Two events in one cycle
     - Lane 0 carries the earlier. If the earlier event's holdoff could reach
       the later block, the later event leaves one cycle after it instead.
   * - Write and read of one register in consecutive transfers
     - The read returns the written value.
