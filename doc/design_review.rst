=======================
Drava-TRG design review
=======================

The plan of the block was reviewed before any design work, by reviewers who
had only the requirements and the plan. They worked concrete cases through it
and reported only faults that they could show with a failing case. Cases R1 to
R14 come from that review and S1 to S6 from a second review of the corrected
plan. The specification carries every fix below, and later changes to the
architecture are reviewed the same way.

Severity is serious when the case sends a wrong or missing event, breaks a
target or loses a transfer, and minor when it costs margin or leaves a rule
open. In the last column, planned means that the test or run is part of
verification but has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Catch-up scan with an edge in every block. A reorder slot held from
       grant to retirement (about 10 cycles) allows at most 1.6 grants per
       cycle, and a cycle model gave 1.3 to 1.5 against the required two.
     - serious
     - A result takes slot (sequence mod 16) only when it arrives, and grants
       are bounded so that no unretired result is overwritten. The scan
       stalls while the queue is full.
     - ``test=workload`` (``crossings_per_kcycle``), assertion on reorder
       slot overwrite, planned
   * - R2
     - Holdoff 40, rising crossings every 24 samples from sample 8. The
       firing at 32 is suppressed and the one at 56 in the same block is
       never looked at, so the output is 8, 80, 128 instead of 8, 56, 104.
     - serious
     - Engines return the fire masks of every entry state. Retirement applies
       the holdoff as a sample threshold and takes the first firing after it,
       so 56 is found without processing the block again (see S1).
     - ``test=holdoff``, planned
   * - R3
     - The armed entry fires at sample 0 and the disarmed entry at sample 20.
       Both times are needed, so one interpolation path per engine takes two
       or three cycles per candidate and halves the rate.
     - serious
     - Engines only compare and return fire masks. Retirement interpolates
       the one selected crossing, with one reciprocal and multiplier per
       output lane.
     - ``test=both_edges``, ``test=workload``, planned
   * - R4
     - The input register holds word 8n+3 while word 8n+4 (pair 2) is at the
       pins. Pair 1 is excluded, and a pair 2 read reaches the banks in the
       cycle word 8n+4 is written. A read takes three register stages, not
       two.
     - serious
     - The arbiter excludes the pair of the word next in sequence, whether or
       not it arrives valid. The latency is 17 cycles.
     - assertion that no bank is read and written in one cycle,
       ``test=latency`` (``latency_cycles``), planned
   * - R5
     - Re-arm while block 200 is still in the extrema writer's register. The
       scan finishes at entry 99, the live search has moved on to block 201,
       and block 200 is never tested.
     - serious
     - The scan ends by taking the writer's held entry, and the live search
       starts at the first block after it.
     - ``test=rearm`` at each of the four write phases and while the writer
       holds an entry, planned
   * - R6
     - L = 128 and the window 100, 120, 128, 128. The rising machine fires at
       the first 128, but no sample is above L, so a max > L test misses it.
       The falling case mirrors it, and at L = 0 or 255 one edge is never
       found.
     - serious
     - Each machine has its own test over the window that includes the
       previous block's last sample: min < L <= max for rising, min <= L <
       max for falling.
     - ``test=levels``, planned
   * - R7
     - L changes from 105 to 120 between an engine's compare and the
       interpolation. The numerator is 20 with d = 10, and the fraction
       wraps. Up to 48 candidates in flight were tested under the old L.
     - serious
     - A commit takes effect at a block boundary. The pipeline drains, the
       new values load with both machines disarmed, and the search resumes
       at that block through the catch-up scan.
     - ``test=commit``, live and during catch-up, planned
   * - R8
     - rst_ahb_n pulses while the core runs at L = 128. The hclk copy of the
       core's ready rises again and resends the reset values, or a reset in
       mid-handshake lets the core load a mix of old and reset bits.
     - serious
     - Configuration is sent only by a COMMIT write. A fabric reset alone
       clears neither the bundle nor the request, and the core keeps its
       configuration.
     - ``test=reset_ahb``, in mid-traffic and during a handshake, planned
   * - R9
     - A lane count at 10 (Gray 1111) when rst_core_n asserts clears in one
       edge, and hclk can capture 1001 (14) before it sees the core reset.
       A 1.0 ns bound on a counter that steps every 1.0 ns also lets the bits
       of two steps arrive out of order.
     - serious
     - The hclk side takes rst_core_n through its own synchronizer and holds
       its count copies at zero while the core is in reset. Crossings are
       bounded at 0.7 ns.
     - ``test=reset_core`` with counts read throughout, timing report of the
       crossing bounds, planned
   * - R10
     - The targets hold at SS, 0.63 V, where 3% is 18.9 mV. A bank row at
       2.5% when analysed at 0.7 V draws 11% more current at 0.63 V and
       reaches 3.1%.
     - serious
     - Static drop is analysed at SS with the stated macro powers. The block
       is one level and takes the whole 3%.
     - sign-off IR check, planned
   * - R11
     - An SRAM pin 30 ps above its group mean, a flop 30 ps below its own,
       and an offset realized 20 ps off give exactly 80 ps of skew.
     - minor
     - The skew target is 45 ps in each group and between related groups,
       with offsets taken out.
     - skew and offset script on the routed tree, planned
   * - R12
     - An event at the first sample of block b needs s(32b-1), which lies in
       another bank pair.
     - minor
     - The queue entry carries the previous block's last sample.
     - ``test=both_edges`` (crossing between blocks), planned
   * - R13
     - A NONSEQ write in the first hclk cycle after rst_ahb_n rises is taken
       while the slave is still in its synchronized reset, and is lost.
     - minor
     - HREADYOUT is held low from the pin's release until the synchronized
       reset ends (completed by S3).
     - ``test=reset_ahb``, ``test=ahb``, access in the first cycle after
       each reset, planned
   * - R14
     - The event outputs were taken to have 420 ps after the clock edge at
       the entry pin, less 300 ps of insertion.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       which sit beside their pins in LVT, so insertion does not enter them.
     - sign-off constraint and clock checks, planned
   * - S1
     - Holdoff replay, which sent a block back to an engine, took longer than
       the 20-cycle limit, could not keep up with live data and overran the
       reorder buffer.
     - serious
     - No replay. Engines return fire masks for every entry state, and
       retirement selects and then interpolates only the chosen crossing, so
       the latency is fixed.
     - ``test=holdoff``, ``test=latency``, planned
   * - S2
     - After a lost candidate, retirement entered the next one with a stale
       armed state and could send a false event with d = 0.
     - serious
     - The next candidate enters with its hint, else with the machine that
       the carried previous sample arms by itself, else disarmed. The loss
       flag marks the gap.
     - ``test=loss``, planned. Loss check of the reference model, passes.
   * - S3
     - A transfer in the first cycle after reset was acknowledged but lost
       behind an AHB multiplexer, because the address phase was not captured
       while the slave was in reset.
     - serious
     - The address-phase registers have no reset and load whenever HREADY is
       high. A transfer captured during the synchronized reset waits with
       HREADYOUT low and is served when the reset ends.
     - ``test=reset_ahb``, ``test=ahb``, planned
   * - S4
     - Reset assertion reached synchronous data inputs asynchronously and
       could send a corrupt event.
     - serious
     - The reset synchronizer has two stages with an asynchronous clear and
       two without, so assertion and release are both synchronous. In scan
       mode the pin drives the reset directly.
     - ``test=reset_core`` in mid-traffic, sign-off clock-domain crossing
       check, planned
   * - S5
     - The origin of the sample count was uncertain by one cycle, which is
       16 samples, and unknown to the memory controller.
     - serious
     - ``ts_origin`` pulses exactly 4 cycles after the edge that registers
       word 0.
     - every bench run takes its sample numbers from ``ts_origin``,
       ``test=reset_core``, planned
   * - S6
     - The start of the catch-up scan after arming could be read two ways.
     - minor
     - Arming starts the scan at max(0, W - 960), rounded down to an even
       block, W being the block being written. A commit while armed resumes
       at the block where the search stopped.
     - ``test=rearm``, ``test=workload``, planned
