=======================
Drava-TRG specification
=======================

Drava-TRG is the trigger edge finder of one input channel of a 16 GS/s
acquisition ASIC. Every clk_core cycle it takes a word of sixteen 8-bit samples
from the deserializer, keeps the last 2,048 words (32,768 samples, 2.05 us) in
a ring of eight SRAM banks, and reduces every 32-sample block to its minimum,
maximum, first and last sample. The block extrema are searched for edges
through a trigger level with hysteresis, live as blocks complete and in a
catch-up scan of stored extrema after you arm the trigger. Candidate blocks go
to refinement engines, which read the block's two words and return where each
trigger machine fires. Retirement puts the results back in time order, picks
at most one event per block and interpolates its time to 1/64 sample. Events
leave on two 64-bit lanes toward the acquisition memory controller, up to two
per cycle. Software configures the block and reads its counts over AHB-Lite on
hclk.

The block is one flat level, ``drava_trg``, in ASAP7 at 1.0 GHz, and release
2.0 is a grade of it at 1.25 GHz (section Release 2.0). With its two
refinement engines it places about 64,000 cells around eight
``fakeram_256x128`` and two ``fakeram_256x64`` macros. The ports, registers
and event word are given in *Drava-TRG interface*, and what chip integration
must provide is given in *Drava-TRG integration*. This document gives the
behaviour behind the ports, and the floorplan and clocking that carry it.

Samples and blocks
==================

Word w is the w-th word taken with ``smp_valid`` high since the core left
reset, starting at word 0. Sample k of a word (bits ``8k+7:8k``, k = 0 oldest)
has the sample number 16 w + k. Words presented with ``smp_valid`` low are
ignored and not counted, so the sample number counts valid samples only.
Block b holds samples 32 b to 32 b + 31, which are words 2 b and 2 b + 1.
Sample numbers are 48 bits wide and block numbers 43 bits wide, and both wrap.

Word 0 has no fixed cycle at the pins, because reset release passes a
synchronizer. The core marks it instead with a one-cycle pulse on
``ts_origin`` at a fixed delay, given in *Drava-TRG interface*. The memory
controller aligns the count origins of the channels with this pulse, and the
testbench takes its sample numbers from it.

Trigger machines
================

Two machines run over the samples in order, one per edge. L is the trigger
level and H the hysteresis, both unsigned 8-bit values from the LEVEL register.
The limits L - H and L + H are computed without wrap.

=======  ===================  ===================  ===========================
Machine  Armed by a sample s  Fires on a sample s  Never arms when
=======  ===================  ===================  ===========================
Rising   s < L - H            while armed, s >= L  L - H < 0, or RISE_EN = 0
Falling  s > L + H            while armed, s <= L  L + H > 255, or FALL_EN = 0
=======  ===================  ===================  ===========================

A machine that fires is disarmed by that sample. A machine whose edge is
disabled never arms and never fires. The machines run on every sample of the
searched range, whether or not an event is sent. The two are never armed
together, because a sample that arms one machine also fires the other if it
is armed.

The machine fires at sample i. The straddling pair is s(i-1), s(i). For a
rising event s(i-1) < L <= s(i), and for a falling event s(i-1) > L >= s(i).

Candidate search
================

The search does not run the machines. It tests each block's window, the
previous block's last sample p together with the block's own 32 samples, and
marks the block a candidate when an enabled machine could fire in it:

=======  ==============================  ===============
Machine  Candidate when                  Counted only if
=======  ==============================  ===============
Rising   min(window) < L <= max(window)  RISE_EN = 1
Falling  min(window) <= L < max(window)  FALL_EN = 1
=======  ==============================  ===============

A block that fails both tests cannot fire a machine and can only arm one.
Such a block arms the rising machine when RISE_EN = 1 and the minimum of its
own 32 samples is below L - H, and the falling machine when FALL_EN = 1 and
their maximum is above L + H. Each candidate carries an arming hint, which is
the latest such arming since the previous candidate (queued or lost), or none.

The first block of a run is tested with its own 32 samples only, as if p were
its first sample. The machines enter that block disarmed, so no event can fall
on its first sample and no event depends on this.

Every candidate also carries p, because an event at the block's first sample
needs s(i-1) from the previous block, which lies in another bank pair. It
carries its block number, a sequence number, a catch-up flag, a start flag
for the first candidate of a run, and an after-loss flag when a candidate
before it was lost since the previous candidate.

Events
======

Entry states
------------

An engine evaluates its block for every entry state of each machine (armed
and disarmed) and returns, per machine and entry state, the mask of samples
at which the machine fires and the machine's state after sample 31. It also
returns the 33 samples of the window. An engine therefore has no serial
dependency on the blocks before it and can take a new candidate every cycle.

Retirement takes candidates in sequence order and resolves each one's entry
state by the first rule that applies:

1. A start candidate enters with its hint, or disarmed if it has none.
2. An after-loss candidate enters with its hint. With no hint it enters with
   the machine that p arms by itself (p < L - H arms rising if RISE_EN = 1,
   p > L + H arms falling if FALL_EN = 1), or disarmed.
3. Any other candidate enters with its hint, or else with the exit state of
   the candidate before it under that candidate's resolved entry state.

Without losses these rules reproduce the machines run over every sample. After
a loss, each machine is armed in retirement only where it is armed in the
full run, so a false event is never sent.

Holdoff and selection
---------------------

Holdoff is counted in samples. After an event whose machine fired at sample
n, a firing at sample j is not sent while j < n + HOLDOFF. The machines still
run and a suppressed firing does not restart the holdoff. Retirement applies
the holdoff as a sample threshold to the selected fire masks and sends the
first firing in the block that is not suppressed. At most one event is sent per
block.

A start candidate clears the holdoff, so the first event of a run is never
suppressed by an event of the run before it. A lost candidate sends nothing,
but its block still counts for the holdoff distance. Retirement takes the
distance between neighbouring candidates modulo 2^43 blocks, so the holdoff
stays right when the sample count wraps. A gap of 2^20 blocks or more always
ends the holdoff. This is exact, because HOLDOFF is below 2^24 samples, which
is 2^19 blocks.

Blocks are never processed twice. Because the engines return the fire masks
for every entry state, a holdoff that ends inside a block still finds a later
firing in it, and the latency stays fixed.

Interpolation
-------------

Retirement interpolates only the selected firing, with one reciprocal and
multiplier per output lane. From the straddling pair:

=======  =============  ===========
Edge     Difference d   Numerator n
=======  =============  ===========
Rising   s(i) - s(i-1)  L - s(i-1)
Falling  s(i-1) - s(i)  s(i-1) - L
=======  =============  ===========

Always 1 <= n <= d <= 255. When n = d (the crossing lands on s(i), which
includes every case with d = 1), the event's sample field is i and its
fraction is 0. Otherwise the sample field is i - 1 and the fraction is
``floor(64 n / d)``, truncated, in 1/64 sample.

The hardware computes the fraction as ``(n * R(d)) >> 16`` with the constant
table ``R(d) = ceil(2^22 / d)`` for d = 2 to 255 (22-bit entries). The
result equals ``floor(64 n / d)`` for every pair 1 <= n < d <= 255, which the
reference model checks exhaustively. The same form with 2^21 and a shift of 15
fails, so 22 bits is the smallest exact width.

Time stamp and lanes
--------------------

An event stands for the time ``sample + fraction / 64`` in sample periods
from word 0, with a 48-bit sample field and a 6-bit fraction, and carries its
edge. Up to two events leave per cycle. Lane 0 carries the earlier event and
lane 1 is used only together with lane 0. Within a run, events leave in
increasing sample order, across lanes and cycles.

The catch-up flag is set on an event whose block was found by the catch-up
scan. The loss flag is set on the first event that retirement sends after it
has passed a lost candidate or a candidate with the after-loss flag. The
after-loss flag is needed because retirement never sees a candidate that was
dropped before it entered the queue. A pending loss flag survives a commit and
a start candidate, and goes out on the next event sent. A core reset clears
it.

Runs, commits and catch-up
==========================

A run is the stretch of blocks searched under one configuration while the
trigger is armed. CTRL.ENABLE is the arm bit. Configuration written over AHB
stays in hclk shadow registers until you write COMMIT, which sends all of it
to the core as one bundle.

Commit at a block boundary
--------------------------

A bundle takes effect at a block boundary B, the first even block (a whole
extrema entry) that the search has not yet taken when the core receives the
bundle. The search stops only at an even block, so when the live search
stands at an odd block it first takes that block under the old values and
waits for it to complete if need be. The search stops before B, and the queue,
engines, reorder buffer and the interpolation stages of retirement drain under
the old values. Every event of the blocks before B is sent. The drain waits
for the interpolation stages as well, because they use L after the in-order
resolution. The new values then load with both machines disarmed and the
holdoff cleared. No candidate is refined or interpolated under a level other
than the one it was tested with. What follows depends on the old and new
ENABLE:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Core before
     - ENABLE in bundle
     - Result
   * - disarmed
     - 1
     - Arming. The catch-up scan starts at block max(0, W - 960), rounded down
       to an even block, where W is the block being written (the first block
       not yet complete). A block counts as complete from the second clk_core
       edge after the input register takes its last word.
   * - armed
     - 1
     - The search resumes at B through the catch-up scan, under the new values.
       If B lies below the arming start max(0, W - 960), rounded down to an
       even block, the scan resumes at that start instead and the skipped
       blocks count as one loss (see "Resume distance").
   * - armed
     - 0
     - The search stays stopped at B and the core is disarmed.
   * - disarmed
     - 0
     - The values load and nothing else happens.

When the core is disarmed there is nothing to drain and the bundle loads
within a few cycles of its arrival. BUSY falls when the handshake completes,
before the drain, so you can send a second bundle while the first waits for
its drain. The second replaces the first, and its values load at the same
boundary. The first candidate of every run has the start flag.

The cycle in which the core receives a bundle lies between the COMMIT write
and the cycle in which BUSY reads 0 again. The testbench must accept any B and
any W from that interval, or hold the sample stream still across it at an
even W. W is then fixed, and B = W when the search had already reached the
write point.

Catch-up scan
-------------

The scan reads the extrema memory one entry (two blocks) per cycle,
alternating the two macros, and tests both blocks as the live search would.
It stalls early enough to leave room in the queue for the reads in flight, so
a catch-up candidate is never lost for lack of room. The scan starts at most
960 blocks behind the write point, which leaves a guard of 64 blocks in a
memory of 1,024. While samples stream, the scan gains up to 1.5 blocks per
cycle on the write point.

The scan ends at the write point W, and the live search starts at W. The last
entry that the scan takes whole is the one that the extrema writer still holds
in its register. When W is odd, block W - 1 is complete but the writer
registers its entry only with block W, so the scan tests block W - 1 alone,
from the ingest's block register and with the catch-up flag, in a cycle in
which no block ends. A bundle that arrives while the live search stands at
that odd block takes effect after it, as at every odd block. No block is
skipped or tested twice at the hand-over. Within a run every event with the
catch-up flag comes before every event without it. With the sample stream held
still at W, the scan searches every block below W, and the live search starts
at W.

Resume distance
---------------

While the search stands stopped for a drain, the write point moves on by half
a block per cycle with the stream running. The drain is longest when the
queue is full and its 32 candidates all use one bank pair, so that at most one
is granted per cycle and the word being written excludes that pair in two
cycles of every eight. Counted from the cycle in which the core receives the
bundle:

==================================================  ======
Drain step, worst case                              Cycles
==================================================  ======
Grant 32 candidates of one pair, six in eight        44
Last grant register to the output register           11
See the empty pipeline and load the new values       1
Total                                                56
==================================================  ======

Candidates that were granted before the bundle arrived are older and retire
first, at one or more per cycle, so they do not lengthen the drain. In 56
cycles the write point moves 28 blocks. The next bundle can reach the core
about 35 cycles after the one before at the hclk period of 4 ns, because
BUSY falls only after the four-phase handshake and a COMMIT written while BUSY
reads 1 gets ERROR.

Without a limit, a resume lies behind W by the distance at the stop plus up
to 28 blocks. A commit that reaches the core soon after arming stops the scan
while it is still close to 960 blocks behind, so the resume lies up to 988
blocks behind, less what the scan gained before the stop. Each further commit
that lands soon after a resume can add to the distance again, and nothing in
the design kept the sum below 1,024 blocks, beyond which the scan would test
overwritten extrema and count no loss.

The start of the scan is therefore bounded. In the cycle in which the scan
starts or resumes, its first block is never below max(0, W - 960) rounded
down to an even block, so it lies at most 960 blocks behind W rounded down
to an even block (the first extrema entry not yet complete). On a commit while
armed the scan resumes at B when B is at or above that start, and at the
start otherwise. A skip counts as one loss, however many blocks it covers.
LOSS_COUNT goes up by one, the next event sent carries the loss flag, and the
first candidate after the resume is still a start candidate, with both
machines disarmed and the holdoff cleared.

Losses
======

A candidate is lost in two ways:

* A live candidate that finds the 32-entry queue full is dropped.
* An engine finds the candidate's block overwritten before its read, which
  is the case once word 2 b + 2,048 has been written.

A lost candidate sends no event, adds one to LOSS_COUNT, sets the loss flag of
the next event and gives the next candidate the after-loss entry rule. A
candidate dropped on a full queue passes the rule on through the after-loss
flag of the next queued candidate. Retirement applies the rule itself after a
block that it finds overwritten. Events before the lost candidate are exact.
After it, every event sent is still a firing of the machines run over every
sample, with the exact sample field, fraction and edge, in order and at most
one per block, but an event of the full run may be missing and the holdoff
windows may then differ. Exact comparison with the full run resumes at the
next commit.

A commit while armed can also skip blocks, when its resume lies more than 960
blocks behind the write point (see "Resume distance"). The skip adds one to
LOSS_COUNT and sets the loss flag of the next event sent. The first candidate
after it carries both the start and the after-loss flag, and the start rule
decides its entry state, because the machines start disarmed after every
commit. An event that the skipped blocks would have given is missing, and
every event sent after the resume is exact for the blocks searched.

The skip is the only loss that you can produce at the ports. At the stated
clocks the scan gains enough between two commits that no resume in the
testbench went beyond 960 blocks. With clk_core slowed to 4 ns, so that
bundles arrive about ten core cycles apart, ``test=commit_burst`` reaches the
skip (LOSS_COUNT 2, 2 and 4 in its last three rounds). The two candidate
losses are not reachable with the rates of this design. The
catch-up scan issues a read only while the queue holds at most 24 entries,
with at most three reads in flight, so the queue holds at most 30 when the
live search takes over, and it then drains at one or more entries per cycle
while live candidates arrive at most once per two cycles. While it runs, the
scan advances at one block per cycle or more (retirement takes at least one
candidate per cycle) and the write point half a block per cycle, so the scan
gains. Every start or resume lies at most 960 blocks behind, so a block is
never overwritten before its read. In the testbench, COMMIT offered in every
cycle with holdoff 40 still let the scan gain about 0.16 blocks per cycle.
Both candidate loss paths are kept, because the specification requires the
flag, and they are checked in the reference model and in unit simulation
only.

Memories and addressing
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Memory
     - Contents
     - Location
   * - Sample ring, 8 x 256x128
     - word w (2,048 words, 1,024 blocks)
     - bank w mod 8, address (w div 8) mod 256
   * - Block b in the ring
     - words 2 b and 2 b + 1
     - pair b mod 4 (banks 2p and 2p + 1), address (b div 4) mod 256
   * - Extrema, 2 x 256x64
     - entry e = blocks 2 e and 2 e + 1 (1,024 blocks)
     - macro e mod 2, address (e div 2) mod 256

An extrema entry holds 32 bits per block, block 2 e in bits 31:0 and block
2 e + 1 in bits 63:32. Each half is ``{last, first, max, min}`` with min in
bits 7:0. Each engine reads one pair through the crossbar, its even port
taking banks 0, 2, 4 and 6 and its odd port banks 1, 3, 5 and 7.

A word is written three cycles after the input register takes it, through a
write stage register in the ring, and one bank is written for every valid
word. An extrema entry is written once
every four valid words. The writer may hold a finished entry for up to two
cycles, so that it writes a macro in a cycle in which the scan reads the other
one. The macros return old data on a read during a write. The design never
relies on this, because it never reads and writes one bank in one cycle.

Nothing is cleared in the memories by a reset. A run never reads below
block 0 of the current reset, so data from before a core reset is never used.

Arbitration and reordering
==========================

Candidates enter a 32-entry queue in time order. A queue entry holds only the
low 16 bits of the block number, and the ring rebuilds the full 43-bit number
from its write counter when it reads the block. This is exact because a
queued candidate is lost once its block is 1,024 blocks old, far less than
2^16. The arbiter sees the oldest four entries and each cycle grants at most
one to each engine under these rules:

1. A grant never goes to the excluded pair. This is the pair of the word in
   the input register, which the ring writes at the edge where the granted
   read reaches the banks. The pair is excluded only while that word is
   valid, so a stopped sample stream excludes nothing.
2. No two grants of one cycle use the same pair.
3. Among the entries that remain, the oldest is granted first.
4. A candidate with sequence number s is granted only if
   (s - c) mod 64 < 16, where c is the retirement credit.

The credit c is registered by retirement. It is the oldest sequence number
not yet retired plus the run of consecutive reorder slots from that one that
hold a result or are written at that edge, counting at most six. Every result
of the credited run is present in the cycle the arbiter uses the credit, and
retirement takes at least the oldest result in every cycle, whatever holdoff,
losses, start flags or drains do with it. The six credited results have
therefore retired by the fifth cycle after the grant decision, and the granted
result writes its slot only at the end of the sixth. A bound on the oldest
unretired number alone would waste the seven cycles from grant to resolution
and limit the catch-up rate to 1,697 crossings per 1,000 cycles.

Grants may leave the queue out of order. The others stay in time order.
Engines have one fixed latency, so results arrive in grant order. A result
takes reorder slot (s mod 16) when it arrives, and rule 4 ensures that it
never overwrites an unretired result, so the 16-entry buffer holds only the
disorder of the grants. An assertion in retirement checks that no slot is
written while it holds an unretired result.

Retirement takes up to two results per cycle in sequence order. The second
retires in the same cycle as the first only if 32 (b2 - b1) >= 31 + HOLDOFF,
where b1 and b2 are their blocks, so the first event's holdoff cannot reach
it. Otherwise the second waits one cycle.

Pipeline, latency and rate
==========================

The latency is counted from the clk_core edge k that registers a candidate
block's last word (word 2 b + 1) at the input register, to the edge that
registers its event in the ``ts_`` port registers, both edges included.

=============================================  =============  ======  ============
Step                                           Unit           Cycles  Edges
=============================================  =============  ======  ============
Input register                                 ingest         1       k
Word extrema, block combine                    ingest         2       k+1, k+2
Candidate test, queue entry                    search, queue  2       k+3, k+4
Grant register                                 arbiter        1       k+5
Pair address register, SRAM read, crossbar     ring, engine   3       k+6 to k+8
Compare, fire masks per entry state            engine         2       k+9, k+10
Reorder write, resolution, holdoff, selection  retire         2       k+11, k+12
Sample select, reciprocal, multiply, assembly  retire         3       k+13 to k+15
Output register                                retire         1       k+16
Total                                                         17
=============================================  =============  ======  ============

The specification's limit is 20 cycles without contention, so 3 cycles are
margin. The memory controller aligns the record with a fixed delay line, so
the latency must not vary. Contention means an older candidate in the queue,
the block's pair being excluded or already granted, the retirement credit, or the
holdoff rule of retirement. The testbench reports the figure as
``latency_cycles`` in its latency run (``bench_latency_cycles`` at sign-off).

With two engines the block sends two events per cycle, provided the
candidates use distinct bank pairs that are not being written. The rate is
measured in a catch-up scan that starts 960 blocks behind the write point,
over a record with one crossing in every block, HOLDOFF = 0 and the sample
stream running, as ``crossings_per_kcycle`` = 1,000 x (N - 1) / cycles, where
N is the number of catch-up events and the cycles are counted from the first
catch-up event to the last. The specification's minimum is 1,800
(``bench_crossings_per_kcycle`` at sign-off). While samples stream, one pair
is excluded in every cycle. The reference model gives 1,830 in this window and
1,794 counted from the start of the scan, and the stream held still gives
2,002.

A holdoff of two samples or more with a crossing in every block lets only one
candidate retire per cycle, which halves the rate.

Engine count
------------

The engine count is the parameter NUM_ENGINES, 2 in this design and 1 to 3 in
range. Synthesis of the three counts gave:

=======  ================  ===============  ====================  ============================
Engines  Synthesis cells   Cell area (um2)  Placed cells          Catch-up rate, stream running
=======  ================  ===============  ====================  ============================
1        42,640            6,737            about 46,700          1,000
2        58,556            8,695            63,741                1,830
3        63,684            9,853            about 69,700          1,994
=======  ================  ===============  ====================  ============================

The placed counts for one and three engines are estimates, scaled from the
placed two-engine design. The rates come from the reference model. One
engine comes nearest the requirements' estimate of about 49,000 cells, but it
retires at most one crossing per cycle and can never reach 1,800. Two engines
are the smallest count that can, so two are built. Most of the size is the
reorder buffer, whose 16 slots each keep a block's 33 samples for the
interpolation that follows selection.

The planned size is therefore the measured one, not the requirements'
estimate: about 58,000 cells after synthesis and about 63,700 after
placement, before the clock tree, at two engines (the sizing record, run 001,
and the freeze record, run 009). The ``cells`` figure of the limits, 98,000, is
a ceiling at twice the estimate, because synthesis settings alone move the
count by half. Nothing misses it, so it stands in no pending list.

Clocks, modes and crossings
===========================

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Use
   * - clk_core
     - 1.000 ns
     - all logic but the AHB slave, and every SRAM. From the sample clock
       synthesizer, entering at the southwest corner.
   * - hclk
     - 4.000 ns
     - AHB slave, register file, hclk side of the crossings. Asynchronous to
       clk_core.
   * - scan_clk
     - 10.0 ns
     - scan shift only

clk_core may run at any period from the grade's own to 2.5 ns, and hclk at
any period from 4 ns to 20 ns. The reset figures then follow their formulas in
T_hclk and T_core. Up to 2.5 ns, CORE_READY still rises after the core has left
reset (4 T_core + 1.0 ns < 3 T_hclk), and a count read still includes every
event sent more than four hclk cycles before its data phase ends
(T_core + 0.7 ns < T_hclk). At 20 ns and 0.8 ns an 8-bit Gray counter steps
at most 76 times between the samples that one count update spans, well below
256. Releases 2.1 and 2.2 allow clk_core up to 1.7 ns, the longest period at
which their latest-time derivation keeps one clk_core edge of margin with a
4 ns hclk.

=====  =======  =========  ===================================================
Mode   scan_en  scan_mode  Clocks
=====  =======  =========  ===================================================
func   0        0          clk_core and hclk
shift  1        1          scan_clk at both clock roots, through the clock mux
=====  =======  =========  ===================================================

Capture runs on the functional clocks. The tester stops both clocks while
scan_en changes. Each engine has its own clock gate, enabled while a
candidate enters it or is in its pipeline, and also during reset, so that its
valid registers clear. Each of the 16 reorder slots loads through its own
clock gate, enabled in the cycle the slot is written, so its flops (about
420) need no hold multiplexer. Every clock gate has scan_en as its test
enable.

Configuration crosses from hclk to clk_core as bundled data under a
four-phase request and acknowledge, never per bit ("n Ways to Fool Your
Synchronizer", slides "What is a Good Synchronizer?" and "Parallel
Synchronizer"). Counts cross back in Gray code, one counter per source, each
stepping at most once per clk_core cycle, and the hclk side adds the steps
("Can Metastable States be Trapped?", section 3). Every path between the two
clocks is bounded at 0.7 ns without clock latency and has no hold check. The
bound is below one clk_core period, so the bits of a Gray count that steps
every cycle arrive in order.

Resets
======

Each domain has its own reset pin, ``rst_core_n`` and ``rst_ahb_n``, active
low. A pin goes to a reset synchronizer of four flops. The first two have an
asynchronous clear and stay out of the scan chains, and the last two have
none. The domain's reset is the last flop's output, so both assertion and
release reach the logic synchronously, and no asynchronous edge reaches a
synchronous data input ("n Ways to Fool Your Synchronizer", slide "Global
Reset"). A domain enters reset at the second or third edge of its clock after
its pin falls, and leaves it at the fourth or fifth edge after the pin rises.
Until it enters reset it runs normally. Every other register resets
synchronously. In scan_mode the pin drives the domain's reset directly, so
the tester controls it.

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone does the following:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - clk_core domain
     - hclk domain
   * - rst_core_n
     - Samples are discarded and no event is sent. The core leaves reset
       disarmed with the reset values of CTRL, LEVEL and HOLDOFF, counts
       words from 0 again and has no pending loss flag.
     - CORE_READY reads 0, the counts read 0 and a COMMIT write gets ERROR.
       The shadow registers keep their values. CORE_READY returns after the
       core has left reset.
   * - rst_ahb_n
     - The core keeps its configuration and goes on. A bundle in flight still
       loads.
     - Shadow registers return to their reset values. A handshake in flight
       is not cut short, and BUSY reads 1 after the reset until it
       completes. A transfer that arrives before the reset ends waits with
       HREADYOUT low and is served when it ends.

The hclk side takes rst_core_n through its own reset synchronizer, so
CORE_READY falls at the second or third hclk edge after the pin falls and
rises at the fourth or fifth hclk edge after the pin rises, after the core
has left reset. From the cycle in which CORE_READY reads 0 the counts read 0,
and the hclk copies are held at zero while the core is in reset, so the
counters' jump to zero is never counted.

While CORE_READY reads 0, BUSY shows only whether the configuration request is
still raised. A request that is raised when CORE_READY falls stays raised
through the core reset, and the core takes the bundle after it leaves reset.
A handshake that completed just before that loaded a core that the reset then
cleared. So a STATUS read with CORE_READY = 0 and BUSY = 1 means that the
bundle will load, and with BUSY = 0 that the core will come out with the
reset configuration, provided that ``rst_core_n`` stays low for the minimum
pulse that *Drava-TRG integration*, section Resets, derives. A load in the
core that meets the core reset is dropped and taken again after it.

When both domains are in reset together, the request is cleared at the first
hclk edge at which both synchronized resets are asserted. If both pins stay
low together for the overlap that *Drava-TRG integration*, section Resets,
derives, the request synchronizer in the core empties before the core leaves
reset, so a handshake in flight is dropped and no bundle loads, and at
power-up the core leaves reset with the reset configuration.

The address-phase registers of the AHB slave have no reset, because AHB keeps
the bus idle during reset. They load in every cycle with HREADY high, so the
first transfer after the reset is captured even while the slave is still in
reset. For the same reason HREADY must be high at one hclk edge at least
while rst_ahb_n is low, or the slave can start from a captured transfer that
was never sent. HREADYOUT is high during the reset while no transfer is
captured.

Scan
====

The design is full scan. SDFH flops are swapped in after the floorplan and
stitched by location after global placement. They have only a QN output, so
the chains invert. There are 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, one for hclk and fifteen for clk_core. The placed design
has 13,433 scan flops, 870 or 871 in each clk_core chain and 373 in the hclk
chain. No chain mixes domains and none ends on the first stage of a
synchronizer, whose stages keep their order in the chains. The RTL leaves
``scan_in`` unread and ties ``scan_out`` low until the chains are stitched.
Release 1.1.1 orders the chains again once the clock tree is built (section
Release 1.1.1).

In shift mode both clock roots take scan_clk, and the hclk tree is about
100 ps shorter than the clk_core tree. Once the trees are built, the clock
tree stage times shift mode, takes the gap between the mean arrivals of the
two groups and puts delay cells ahead of the scan input of the hclk clock
mux, one at a time, each of the size that leaves the least gap. The cells act
in shift mode only, because functional mode holds scan_clk at 0. The stage
estimates the wires, so the routed gap differs from its figure by some tens
of picoseconds (run 015), which is far inside the port-register skew bar of
500 ps in shift mode.

Floorplan
=========

Sizes
-----

The outline is derived from the synthesized cell area of the two-engine
design, with 10% added for scan flops and repair buffers. The macros are
16.72 x 84 um (256x128) and 16.72 x 42 um (256x64):

===================================  ===========================  ============
Item                                 Count x size                 Area (um2)
===================================  ===========================  ============
Ring banks                           8 x 1,404.48                 11,235.84
Extrema macros                       2 x 702.24                   1,404.48
Macros together                                                   12,640.32
Standard cells, synthesized          58,556 cells                 8,695.0
Standard cells with scan and repair  plus 10%                     9,564.5
Placed total                                                      22,204.8
===================================  ===========================  ============

Utilization (cells, taps and macros over the core) is 53%. The taps take
0.43% of the core, so the placed total must fill 52.57%, which needs about
42,240 um2 of core. At 3:2, long side east-west, this gives 251.7 x 167.9 um.
The outline is frozen from these figures at RTL freeze. The placed design has
a utilization of 54.3%, within the 2% that the floorplan check allows.

Two rows of 84 um banks would need all of the 167.9 um of height, so the
eight banks stand in one row along the south edge. They form four pairs, and
the two banks of each pair face a channel of about 12 um. Bank 2p is placed in
R180 (pins east) and bank 2p + 1 in MX (pins west). In these orientations the
clock, address and enables come to the south end of the channel, write data
to the middle and read data to the north end, next to the engines. The row is
8 x 16.72 + 4 x 12 = 182 um wide and starts 28 um from the west edge of the
core.
Each channel holds its pair's write data register, address register and the
hold buffers of its banks. The macros need 50 ps of hold on every input in
their typical view, so these buffers are expected. North of the row, about
82 um of height remain for the logic. With the extrema macros there, the north
strip offers about 19,000 um2 for 9,600 um2 of cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West column, south half
     - sample pins, clock entry, ingest
   * - Bank row, south
     - ring banks and pair channels
   * - Northwest corner
     - the two extrema macros facing one channel, search
   * - North strip, west
     - queue and arbiter, above channels 0 and 1
   * - North strip, centre
     - engines and crossbar ends, above channels 1 to 3
   * - North edge
     - AHB pins, hclk logic, crossings
   * - Northeast
     - retirement, output registers, event pins

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Edge
     - Pins
     - Count
   * - West, south half
     - ``smp_valid``, ``smp_data``, with ``clk_core`` and ``rst_core_n`` at
       the south end
     - 131
   * - East, north half
     - ``ts_valid0``, ``ts_event0``, ``ts_valid1``, ``ts_event1``,
       ``ts_origin``
     - 131
   * - North
     - ``ahb_`` pins, ``hclk``, ``rst_ahb_n``
     - 88
   * - South, west of the bank row
     - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in``
     - 19
   * - South, east of the bank row
     - ``scan_out``
     - 16

The sample pins and the event pins are each placed as one group in bit
order, packed at a 0.096 um pitch, within their half edge. The north pins
lie between 48 um and 190 um from the west edge. East-west pins are on M4 and
north-south pins on M5. The positions as placed are given in *Drava-TRG
integration*.

Clock tree
----------

clk_core enters at the southwest corner. One trunk on M6 and M7 runs east
along the south edge over the channels and feeds the SRAM clock pins and the
pair registers as the ring group. A second trunk goes north and east to the
register tree.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at SS
     - Limit
     - Target
   * - Insertion from the corner entry to the latest sink, offsets included
     - 350 ps
     - 300 ps
   * - Skew in each group and between related groups, offsets taken out
     - 80 ps
     - 45 ps
   * - Scheduled offset
     - +/-100 ps
     -
   * - Realized offset against its schedule, routed tree
     - 20 ps
     -

The targets leave 50 ps of insertion and 35 ps of skew in hand. The skew
target covers one case that would reach the limit exactly: an SRAM pin 30 ps
above its group mean, a flop 30 ps below its own, and an offset realized 20 ps
off. Offsets are chosen from placed slack. The candidates are the ring group
(early, for the read path and the SRAM hold) and the port registers. Every
offset on the ring group moves the hold margin of the short write paths from
ingest into the pair registers and banks, which must be checked at FF. Each
offset is listed in the offset table with the paths it serves. The clock
gates of the engines and reorder slots are balanced with the rest of the
tree.

The port registers of the sample and event ports sit beside their pins at the
mean clock arrival and use LVT. Port budgets count from that mean arrival, so
insertion delay does not enter them.

Power grid
----------

M1 and M2 carry the followpins, M5 and M6 the stripes at a 5.4 um pitch, and
M8 and M9 the top grid, 1.6 um wide at a 20 um pitch, fed from M9 block pins.
M6 and M8 both run east-west, so sparse M7 straps at the top grid's pitch join
them. The macros' M4 power pins join the grid through M5 straps over each
macro. Signals stay on M7 and below.

The static IR drop must stay within 3% of the supply on each rail at SS,
which is 18.9 mV at 0.63 V. The block is one level, so its own analysis takes
the whole 3%. The analysis takes 3.0 mW for each 256x128 macro and 1.5 mW for
each 256x64 macro, 27 mW together.

Spare cells
-----------

Spare cells let you mend a logic fault found after the masks are made by a
change of the metal layers alone, which costs a fraction of a new base layer
set. About 1% of the standard cells are spares, named ``spare_``, in groups
placed after global placement near each main unit and spread along x over the
larger ones. A group holds inverters, NAND2 and NOR2 gates, buffers, one AO22
that makes a 2:1 mux with a spare inverter, and four clk_core scan flops. The
group beside the AHB slave also holds four hclk flops. All inputs are tied
low, outputs are left open, and the gates are kept from repair. The flops are
clocked by the trees but are in no scan chain. The floorplan check fails
unless spares make up between 0.5% and 1.5% of the standard cells.

Timing targets
==============

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Setup corner
     - SS, 0.63 V, 100 C, with OCV
   * - Hold corners
     - SS as above, and FF, 0.77 V, 0 C
   * - Setup uncertainty
     - 30 ps on clk_core, 120 ps on hclk and scan_clk
   * - Hold uncertainty
     - 8 ps on every clock
   * - Derates, early and late
     - 5% on cells and nets, 10% on the SRAMs
   * - Clock crossings
     - at most 0.7 ns, no hold check
   * - Hold buffers
     - under 10% of standard-cell area (about 870 um2)
   * - SLVT cells
     - at most 35% of cells (about 22,300). LVT is free.
   * - Routing layers
     - signals M1 to M7, M8 and M9 for power

The SRAM timing view is typical only, hence its larger derate, and every
figure that rests on it is an estimate. Two single-cycle paths set the clock.
The arbiter's grant and queue update close a loop inside the arbiter, and the
grant is registered before a pair address register next to the banks, so no
path runs from the queue to the SRAM pins. The read path is budgeted as
follows:

===================================================================  ==========
Bank read to engine input register                                   ps
===================================================================  ==========
Clock period                                                         1,000
Setup uncertainty                                                    -30
SRAM access, 218 ps with the 10% derate                              -240
Crossbar, about 150 um with its select, and engine setup (estimate)  about -230
Slack without a clock offset                                         about 500
===================================================================  ==========

Release 1.1
===========

Release 1.1 adds the read-only REVISION register at 0x01C, value 0x0000_0101,
so that software can tell the block's release (*Drava-TRG interface*, sections
Register map and Revisions). Nothing else changes. The change is made in the
metal layers alone, on the layout of release 1.0, so that the 1.0 base masks
stay in use.

Function
--------

The slave registers the whole 12-bit address in its data phase, so the
change is combinational. The decode of 0x01C joins the mapped set, which
reaches the error response, both ERROR cycles, HREADYOUT and the write
enables, and the two set bits of the value are ORed into read data bits 0 and
8 under the same qualifier as the other registers' data, an OKAY read in its
data phase. The value therefore never shows in an IDLE cycle with the address
left at 0x01C, in an ERROR cycle, or in a data phase that waits out the fabric
reset. A word write to 0x01C is accepted and changes nothing. No register,
clock or crossing changes.

The value has two set bits so that the patch fits the one spare group beside
the AHB slave, which holds 8 inverters, 8 NAND2 and 8 NOR2 gates and one AO22.
Counted on the 1.0 netlist, the patch takes ten gates:

==========================  =============  ================================================
Function                    Gates          Inputs
==========================  =============  ================================================
Address bits 3:2 both 1     NOR2           the address register's inverted outputs
Address bits 11:4           NAND2          the existing decodes of bits 11:8 zero and of
                                           bit 4 with bits 7:5 zero
Address bits 3:0            NAND2          the existing decode of bits 1:0 zero, and the
                                           gate above
Select 0x01C                NOR2           the two NAND2 gates
Mapped set                  NOR2           the existing mapped term and the select, in
                                           place of the inverter that fed the error logic
Read qualifier              NAND2          the existing OKAY-read qualifier and the select
Read data bits 0 and 8      INV and NAND2  the existing read data of the bit, and the
                            for each       qualifier above
Total                       10             3 NOR2, 5 NAND2, 2 INV
==========================  =============  ================================================

Layout
------

The patch uses only the spare cells already placed, their tie connections
and new metal and vias. No cell is added, removed, moved or resized, so the
base layers, pins, outline and clock tree stay as they are. Every net that
the patch does not touch keeps its wires, because the hold margin at FF is
thin and no cell is left to mend a hold miss. The 1.0 nets that lose or gain
a pin keep their wiring as well. A branch that led only to a lost pin is
removed back to the wiring that stays, except where it climbs to M4. Such a
branch is kept whole and handed, with its pin, to the new net that drives that
pin. The new nets and a branch to each gained pin are routed on M2 and M3 with
all other wiring held, so only M1, V1, M2, V2 and M3 change and every layer
from V3 up is that of 1.0.

The 1.1 RTL is the 1.0 RTL with a patch. It is synthesized only to give the
reference that the patched netlist is proved equal to, and the testbench runs
on both. The new decode lies between the slave's data-phase address register
and the AHB outputs on hclk, with a 2.0 ns output budget and more than 1 ns of
setup slack in 1.0, so no repair is expected and every other path keeps its
slack within a picosecond or two.

Release 1.1.1
=============

Release 1.1.1 is a new layout of the 1.1 RTL, which does not change, to
remove most of the hold cells on the scan chains. In release 1.1, 6,581 of
the 8,420 hold cells sit on chain links and switch in functional mode too,
since every link is the launching flop's functional output. It replaces the
1.1 block in the chip with the same ports, pins, pin order, outline, function
and register map, so REVISION still reads 0x0000_0101 (the register gives the
major and minor revision of the function). The chain order changes, so the
chip's test patterns must be generated again from the 1.1.1 chain list.

Chain order
-----------

The stitch after global placement cannot know the leaf nets of a tree that
does not exist yet, so about half of the 1.1 links join flops whose clock
paths part near the root. Such a link carries the skew and the derate on
both unshared branches, about 15 ps at FF, and the repairs pad it to their
margin (run 020). In release 1.1.1 the chains are ordered again right after
the tree is built, before either mode's hold repair, since the functional
repair pads SI pins too. The flops of one leaf net follow each other. The
leaf groups of a domain fill its chains south to north. Inside a chain they
run west to east on the south half of its band and back on the north half,
with the group whose clock arrives later first within a window of 15 um,
because a later capture clock costs hold. The loop is cut beside the first
cell of the chain's scan_out path, which the stitch placed and the reorder may
not move, so the last flop drives a short wire.
Every rule of the stitch stays and wins over the grouping: 15 clk_core chains
and one hclk chain, lengths within one flop in each domain, each synchronizer
first stage followed by its own second stage and never last in a chain, spare
flops outside the chains and each chain ending at its scan_out path. Only the
scan inputs and the chain ends are connected again, and no cell moves. Each
scan_in port then gets a BUFx2 at its pin, because the placement buffers no
port that the functional constraints hold constant, and the sign-off wants a
buffer between every port and its logic.

Margins and pins
----------------

The hold margins follow from the gap between the flow's estimates and the
sign-off's hold slack on the 1.1 layout (run 020). Each margin covers the
worst optimism near zero slack of the estimate that its repair reads: 10 ps
after the tree and after global route, whose estimates were at most 9.3 ps
optimistic, and 7 ps after detailed route, where the flow's own extraction was
at most 6.9 ps optimistic over every endpoint. The constraints do not change,
so the 153 hold cells on the data pins of synchronizer first stages, which
shift mode times while the scan input is selected, stay.

The pin script places unordered pin groups by the netlist's connections, so
the 1.1.1 floorplan takes the pins of the 1.1 layout instead. The clock tree is
built by the same settings, to the same latency as 1.1's within 15 ps. The
cells that drive the output ports keep the BUFx2 that the placement gave
them: the repairs after the tree may not resize them, since a smaller driver
meets the interface's 10 fF but slows the edge for the chip.

Release 2.0
===========

Release 2.0 is the 1.25 GHz grade of the block, for a 20 GS/s channel. It
takes sixteen samples per clk_core cycle at 0.800 ns, and keeps the function,
ports, register map, event word and modes of release 1.1. hclk stays at
250 MHz and scan_clk at 100 MHz. REVISION reads 0x0000_0200. Every target of
the sections above holds at the new period, with the changes below. The
1.0 GHz grade stays release 1.1.1.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - clk_core period
     - 1.000 ns
     - 0.800 ns
   * - Sample bus input delay, from the mean clock arrival
     - 400 ps, 600 ps left
     - 400 ps, 400 ps left
   * - Event port output delay, from the mean clock arrival
     - 550 ps, 450 ps left
     - 550 ps, 250 ps left
   * - AHB input and output delays on hclk
     - 2.0 ns
     - 2.0 ns
   * - Crossing and reset bounds (set_max_delay)
     - 0.7 ns
     - 0.6 ns
   * - SRAM power for the drop, 256x128 and 256x64 macro
     - 3.0 and 1.5 mW
     - 3.75 and 1.875 mW

The port budgets keep their absolute figures, because the deserializer and
the wire across the die set them, not the period. The event port therefore
leaves 250 ps from the mean clock arrival for the output register's
clock-to-output and the wire to the east pins. A Gray count of the status
crossing can step every 0.8 ns, and two of its bits can arrive apart by the
bound plus the launch and capture skew. The bound of 0.6 ns keeps that under
one period with up to 200 ps of skew, so the bits are still taken in order.
The SRAM figures scale with the access rate.

Pipeline
--------

Let A be the stages from the input register to the grant register, R those
from the grant register to the SRAM read edge and W those from the input
register to the ring's write edge. With a valid word in every cycle, the
read of a block's pair meets the write of that pair when A + R - W is 7 or 0
modulo 8, and an isolated live edge then waits up to two cycles for its
grant. The cycle model of arbitration derives this from the write rotation
(*Drava-TRG reference model*, section Pipeline depths).

=====  =====  =====  ==========  ==============  ==============================
Grade  A      R      W           A + R - W       Uncontended latency
=====  =====  =====  ==========  ==============  ==============================
1.x    5      2      3           4               17 cycles (17.0 ns)
2.0    5      2      3           4               18 cycles (14.4 ns)
=====  =====  =====  ==========  ==============  ==============================

Release 2.0 adds one register stage in the interpolation of retirement, which
forms n and d and splits d for the reciprocal table. The rows of the pipeline
table above stay, except for the interpolation:

=============================================  =============  ======  ============
Step                                           Unit           Cycles  Edges
=============================================  =============  ======  ============
Reorder write, resolution, holdoff, selection  retire         2       k+11, k+12
Straddling pair fetch and lanes                retire         1       k+13
n and d, reciprocal table, multiples           retire         2       k+14, k+15
Multiply and assembly                          retire         1       k+16
Output register                                retire         1       k+17
Total                                                         18
=============================================  =============  ======  ============

No stage was added between the input register and the grant, between the
grant and the read, or between the grant and resolution. The result delay
from a grant to its resolution therefore stays 7 cycles, the reorder credit
and the 16 slots are those of 1.x, and the catch-up rate stays 1,831
crossings per 1,000 cycles in the testbench. An engine stage would have raised
the result delay to 8, which the model puts at 1,697. ts_origin keeps its
delay of four cycles after the input register. A drain before a commit takes
one cycle more, because the retirement is empty one cycle later.

The loops that set the rate keep one cycle each. In retirement, the first
firing, its holdoff carry and the next holdoff state are computed for every
outcome before the gap comparison is known, and the comparison only selects.
The holdoff count is stepped in two halves, the upper one computed for both
borrows. In the search, the relations between the write point and the next
scan entries are registered a cycle ahead as four flags, so the catch-up
scan pointer only selects its next value by ``blk_ending``. The arbiter's
grant with the queue-head update is unchanged, because it kept 33 to 57 ps
before any repair at 0.8 ns (run 028).

Feed-forward paths are retimed within their stages. Ingest registers the
minimum and maximum of each quarter word and picks the word's extrema in the
next cycle from one level of compares. The ring rebuilds the full block
number of a read from the queue's own low bits and the write block's high
bits, less a borrow that a compare gives, instead of a 43-bit subtraction.
The search registers the arming limits L - H and L + H from the
configuration. Reads of the extrema memory take their address from a
register of their own, loaded with the scan pointer's next value, whose
only loads are the macros' address pins.

The 2.0 search sets up its scan flags and arming start a cycle ahead from
``blk_next`` and ``blk_ending``, and forms the live block step over two
cycles. It therefore behaves exactly as the 1.1 search only while two
relations hold at its inputs. ``blk_next`` must step by one (modulo 2^43) in
exactly the cycles that follow a cycle with ``blk_ending`` high, and hold in
every other cycle, from the second cycle after a reset. ``blk_valid`` must
never be high in three cycles running. Ingest gives both, the second with
margin, because a block ends at most every other cycle. The search assumes
nothing of the value of ``blk_next`` after reset, of the order of the samples
in the extrema words, or of the timing of ``blk_valid`` against
``blk_ending``. The assertions ``block_step`` and ``block_spacing`` check both
relations at the search's inputs in every testbench run of the search's
unit comparison.

Layout
------

The floorplan of 1.x is kept and scaled to the 2.0 outline, which was fixed
at the RTL freeze at 53% utilization from the frozen netlist (62,067 cells of
9,294.2 um2, plus 10% for scan and repair, plus the macros), 3:2 with the long
side east-west: a core of 255.474 x 170.370 um and a die of 257.634 x
172.530 um. The pins keep the edges and order of 1.1. Synthesis maps to LVT,
and the repairs take LVT or SLVT cells, never RVT, because the timing-driven
placement otherwise turns most LVT cells into RVT. No design repair takes a
hold delay cell. The tree, the chain order along it, the hold margins and the
port drivers are those of release 1.1.1.

Release 2.1
===========

Release 2.1 is release 2.0 with a configuration crossing that no longer
needs both reset pins low together. The change is made in the metal layers
alone, on the 2.0 layout, with the spare cells beside the AHB slave.
REVISION reads 0x0000_0201. The ports, pins, clocks, timing targets and
every other function are those of release 2.0.

Releases 1.x and 2.0 need both pins low together for t_both = 3 T_hclk -
2 T_core + 1.5 ns (11.9 ns at 0.8 ns) whenever both are low, at power-up too.
With a shorter overlap, the power-up values of the request and the bundle,
which have no reset, can arm the core before the first COMMIT, and a bundle
committed before the resets can load after the core leaves reset. Release
2.1 asks for a minimum pulse on each pin and one order at power-up instead.

Configuration request
---------------------

The request register on hclk is unchanged. It is cleared at an hclk edge at
which both synchronized resets are asserted, set by COMMIT, and cleared by
the synchronized acknowledge while CORE_READY reads 1. The request
synchronizer no longer takes the request itself. It takes ``request_sent``,
an hclk register that is loaded at every hclk edge with the next value of
the request AND CORE_READY. ``request_sent`` follows the request in the same
hclk cycle, so a COMMIT reaches the core as early as in release 2.0, and it
is held low while the hclk side sees the core in reset.

On the clk_core side, ``request_seen_low`` is cleared by the core reset and
set at the first clk_core edge at which the synchronized request is low. The
acknowledge and the capture of the bundle take the synchronized request only
while ``request_seen_low`` is set. The core therefore takes a request only
when it rises after the core has left reset and has seen it low. A request
raised before a core reset, or a power-up value of the hclk side, is never
taken on its own. A request held across a core reset alone goes low at
``request_sent`` while CORE_READY reads 0 and rises again when CORE_READY
returns, and the core takes it then. BUSY is the request OR (the
synchronized acknowledge AND CORE_READY), as in release 2.0. No crossing is added.

The change takes two flops and eleven gates of the spare group beside the AHB
slave, which holds four hclk and four clk_core SDFHx1 flops, eight INVx2,
eight NAND2x1, eight NOR2x1, one AO22x1 and six buffers:

===================================  ==================================
Function                             Cells
===================================  ==================================
``request_sent``                     1 hclk flop, 1 NAND2
``request_seen_low``                 1 clk_core flop, 2 NAND2, 1 INV
Request taken once seen low          1 NAND2, 1 INV
REVISION bit 0                       1 NAND2, 2 NOR2, 2 INV
Total                                2 flops, 4 INV, 5 NAND2, 2 NOR2
===================================  ==================================

The group keeps 3 hclk and 3 clk_core flops, 4 INV, 3 NAND2, 6 NOR2, the AO22
and 6 buffers.

REVISION bit 0 needs five gates, because the 2.0 netlist has no single net
for the select of 0x01C. Synthesis folded it into a complex gate of the read
data, so the select is built again from the existing address decodes and
joined to the read data of bit 0. The two flops are linked into scan chains
14 and 15, so each of those chains grows by one flop.

Reset rules
-----------

Both clocks must run during every reset, as in release 2.0. Each pin must
stay low for at least its minimum pulse, long enough for every synchronizer
that the pin feeds to catch it:

.. list-table::
   :header-rows: 1
   :widths: 14 32 12 42

   * - Pin
     - Pulse
     - Minimum
     - Formula and what it covers
   * - ``rst_core_n``
     - at power-up, counted from the time both clocks run
     - 7.8 ns
     - 2 T_hclk - T_core + 0.6 ns. ``request_sent`` can hold a power-up value
       until the second hclk edge, and that value must have passed the
       request synchronizer when the core leaves reset.
   * - ``rst_core_n``
     - every later pulse
     - 5.0 ns
     - T_hclk + 1.0 ns. An acknowledge that the core raised for a request
       sent just before CORE_READY fell must reach the hclk side before the
       request is sent again.
   * - ``rst_ahb_n``
     - every pulse
     - 13.0 ns
     - 3 T_hclk + 1.0 ns. A request sent again as CORE_READY returns, at the
       edge at which the bus domain enters reset, must finish its handshake
       before the bus domain leaves reset.

The figures are for T_hclk = 4 ns and T_core = 0.8 ns. Each is the shortest
pulse that leaves at least one clk_core edge of margin in the latest-time
derivation of *Drava-TRG integration*, section Release 2.1 resets. The
1.0 ns in the formulas is the 0.7 ns allowed from a reset pin to its
synchronizers and 0.3 ns for the asynchronous stage and the setup of the
next one.

At power-up, ``rst_ahb_n`` must be low, with hclk running, at some time
before ``rst_core_n`` first rises. The pins need not overlap for any length
and may rise in either order. This order is needed because the request keeps
its power-up value until an hclk edge at which both synchronized resets are
asserted. The HREADY rule of section Resets still applies.

A pulse shorter than 1.0 ns can reach one synchronizer of ``rst_core_n`` and
miss the other, because the 0.7 ns bound limits the delay of each pin edge
but not the difference between them. If only the core's synchronizer sees
it while a request waits for its acknowledge, the core leaves reset without
having seen the request low. BUSY then stays 1, and every COMMIT gets ERROR,
until a core reset that CORE_READY shows. CORE_READY itself cannot stick,
because it only follows its synchronizer. Release 2.0 takes such a request
again, so this hazard is new in release 2.1.

Load rule
---------

The bus domain enters reset at the hclk edge after which its synchronized
reset is asserted, the second or third hclk edge after ``rst_ahb_n`` falls.
The rules below hold under the pulses and the power-up order above:

* A bundle that the core loads after a core reset was committed after the
  last entry of the bus domain into reset before CORE_READY returned from
  that core reset.
* A power-up state of the request or the bundle never loads.
* A COMMIT accepted while CORE_READY still reads 1, after the core's own
  synchronizer has put the core in reset, loads after that reset, unless
  the bus domain enters reset before CORE_READY returns.
* A bus reset alone, with CORE_READY reading 1, lets a handshake in flight
  finish, and its bundle loads.
* No reset makes the core load a mix of two bundles, or of a bundle and
  reset values.

The order of a COMMIT and a bus reset entry is exact only outside a window.
When the hclk edge of the COMMIT lies within one hclk period and the 0.6 ns
crossing bound of the edge at which the bus domain enters reset, the bundle
may load or not, and it loads whole if it does. In that window a STATUS read
during the core reset can show BUSY = 0 although the bundle has loaded.

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - clk_core domain
     - hclk domain
   * - rst_core_n
     - Samples are discarded and no event is sent. The core leaves reset
       disarmed with the reset values of CTRL, LEVEL and HOLDOFF, counts
       words from 0 again and has no pending loss flag. A request held across
       the reset loads after CORE_READY returns.
     - CORE_READY reads 0, the counts read 0 and a COMMIT write gets ERROR.
       The shadow registers keep their values. CORE_READY returns after the
       core has left reset. BUSY reads 1 until a held request has loaded and
       its handshake has completed.
   * - rst_ahb_n
     - The core keeps its configuration and goes on. A bundle in flight still
       loads.
     - Shadow registers return to their reset values. A handshake in flight
       is not cut short, and BUSY reads 1 after the reset until it
       completes. A transfer that arrives before the reset ends waits with
       HREADYOUT low and is served when it ends.

Only the ``rst_core_n`` row differs from release 2.0. A request held across
a core reset alone used to load at the core's first edge out of reset. It
now loads after CORE_READY returns, because ``request_sent`` stays low until
then, so the load comes up to about 5 hclk cycles later, 19 ns later at the
worst phases. BUSY stays 1 until then. STATUS keeps its meaning: with
CORE_READY = 0, BUSY = 1 means that the bundle will load after CORE_READY
returns and BUSY = 0 that the core comes out with the reset configuration,
unless a bus reset follows or the COMMIT fell in the window above.

Releases 1.2 and 2.2
====================

Releases 1.2 and 2.2 are releases 1.1 and 2.1 with one change in the search
(section Catch-up scan). In the earlier releases the scan took whole extrema
entries only, and an entry is complete only when its second block is. With
the sample stream stopped in the second block of an entry, the first block
was complete but waited for the stream to go on, so its event stayed in the
block until then, and the live events after it waited behind it. Releases 1.2
and 2.2 test that block alone from the ingest's block register, so the scan
searches every complete block while the stream stands still, and the live
search starts at the block being written.

The change costs no cycle of latency and no catch-up rate, since it acts only
where the scan would otherwise wait. A bundle that arrives in that hand-over
waits for the live search to take the odd block, as at every odd block, so
no block is taken twice. In release 2.2 the arming limits follow the
configuration one cycle late, so the block is never tested in the first
cycle after a load.

REVISION reads 0x0000_0102 in 1.2 and 0x0000_0202 in 2.2. Both are new
layouts: 1.2 by the flow and settings of 1.1.1, with its pins, pin order and
outline, and 2.2 by those of 2.0, with the pins, pin order and outline that
2.0 and 2.1 share. The scan chains are ordered again, so the chip's test
patterns must be generated from each release's own chain list.

References
==========

* "n Ways to Fool Your Synchronizer", slides "What is a Good Synchronizer?",
  "Global Reset" and "Parallel Synchronizer".
* "Can Metastable States be Trapped?", section 3, "The Island as a State
  Machine".
