=======================
Drava-TRG design review
=======================

The plan of the block was reviewed before any design work, by reviewers who
had only the requirements and the plan. They worked concrete cases through it
and reported only faults that they could show with a failing case. Cases R1 to
R14 come from that review and S1 to S6 from a second review of the corrected
plan. M1 and M2 are faults that the cycle model of the reference model found
later, in the design as first built, F1 comes from a review of the frozen
RTL, and F2 from the sign-off's mutants. E1 to E5 come from a review of the
plan for release 1.1, the revision register made by a metal-only change, and
H1 to H6 from a review of the plan for release 1.1.1, the new layout that
orders the scan chains along the clock tree. B1 is no review finding: the
whole sign-off of the 1.1.1 layout found it (run 024). G1 and G2 come from a
review of the plan for release 2.0, the 1.25 GHz grade, and the second S1 to
S5, after G2, from a review of the plan for release 2.1, the configuration
crossing under any reset order. The specification carries every fix below.

Severity is serious when the case sends a wrong or missing event, breaks a
target or loses a transfer, and minor when it costs margin or leaves a rule
open. The last column names what checks the case now: a testbench run
(``test=NAME``), an assertion in the RTL, the reference model's checks
(``make model``) or a check of the flow in CI. Planned means that the check
does not exist or has not run yet. All twelve testbench runs pass on the
committed design.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Catch-up scan with an edge in every block. A reorder slot held from
       grant to retirement (about 10 cycles) allows at most 1.6 grants per
       cycle against the required two.
     - serious
     - A result takes slot (sequence mod 16) only when it arrives, and grants
       are bounded so that no unretired result is overwritten. The scan
       stalls while the queue is full.
     - ``test=workload`` (``crossings_per_kcycle`` 1,831), model rate check,
       assertion ``slot_overwrite``
   * - R2
     - Holdoff 40, rising crossings every 24 samples from sample 8. The
       firing at 56 is never looked at, so the output is 8, 80, 128 instead
       of 8, 56, 104.
     - serious
     - Engines return the fire masks of every entry state. Retirement applies
       the holdoff as a sample threshold and takes the first firing after it.
     - ``test=holdoff`` with the cases holdoff_24 and holdoff_8, model
       self-check
   * - R3
     - The armed entry fires at sample 0 and the disarmed entry at sample 20.
       One interpolation path per engine halves the rate.
     - serious
     - Engines only compare. Retirement interpolates the one selected
       crossing, with one reciprocal and multiplier per lane.
     - ``test=both_edges`` with the case both_edges, ``test=workload``
   * - R4
     - With word 8n+4 at the pins, a pair 2 read reaches the banks in the
       cycle that word is written. A read takes three register stages, not
       two.
     - serious
     - The arbiter excludes the pair of the word being written. The latency
       is 17 cycles. M1 changed the rule.
     - ``test=latency`` (``latency_cycles`` 17), event comparison in every
       run. An assertion on a bank read and written in one cycle is planned.
   * - R5
     - Re-arm while block 200 is still in the extrema writer's register.
       Block 200 is never tested.
     - serious
     - The scan ends by taking the writer's held entry, and the live search
       starts at the first block after it.
     - ``test=rearm``, ten arms at four word phases, with and without valid
       gaps
   * - R6
     - L = 128 and the window 100, 120, 128, 128. A max > L test misses the
       rising crossing, and at L = 0 or 255 one edge is never found.
     - serious
     - Each machine has its own window test: min < L <= max for rising,
       min <= L < max for falling.
     - ``test=levels`` with the cases level_equal, level_zero and level_max
   * - R7
     - L changes from 105 to 120 between compare and interpolation. The
       numerator is 20 with d = 10, and the fraction wraps.
     - serious
     - A commit takes effect at a block boundary after a drain, which also
       waits for the interpolation stages.
     - ``test=commit``, live and during catch-up, with the case commit_mid
   * - R8
     - rst_ahb_n pulses while the core runs. The core reloads the reset
       values, or loads a mix of old and reset bits.
     - serious
     - Only a COMMIT write sends configuration. A fabric reset alone clears
       neither the bundle nor the request.
     - ``test=reset_ahb``, in mid-traffic and during a handshake
   * - R9
     - A lane count at 10 (Gray 1111) clears at a core reset, and hclk can
       capture 14. A 1.0 ns bound also lets the bits of two steps arrive out
       of order.
     - serious
     - hclk holds its count copies at zero while it sees the core in reset.
       Crossings are bounded at 0.7 ns.
     - ``test=reset_core`` with counts read throughout. The 0.7 ns bounds
       are met in the sign-off slack check on the routed layout (runs/010).
   * - R10
     - 3% at SS, 0.63 V is 18.9 mV. A bank row at 2.5% when analysed at
       0.7 V reaches 3.1%.
     - serious
     - Static drop is analysed at SS with the stated macro powers.
     - The sign-off ir check at SS on the routed layout: 1.84% in the first
       whole run (runs/008, runs/010).
   * - R11
     - An SRAM pin 30 ps above its group mean, a flop 30 ps below and an
       offset 20 ps off give exactly 80 ps of skew.
     - minor
     - The skew target is 45 ps.
     - The own clock check (``make check-clock-tree``) on the routed layout:
       22.0 ps of skew across clk_core's sinks, no offsets (runs/010)
   * - R12
     - An event at the first sample of block b needs s(32b-1) from another
       bank pair.
     - minor
     - The queue entry carries the previous block's last sample.
     - ``test=both_edges`` with the case block_edge
   * - R13
     - A write in the first hclk cycle after rst_ahb_n rises is taken during
       the synchronized reset and lost.
     - minor
     - The transfer waits with HREADYOUT low until the reset ends (see S3).
     - ``test=reset_ahb``, a write and a read in the first cycle after a bus
       reset
   * - R14
     - Event outputs were taken to have 420 ps after the entry pin's edge,
       less 300 ps of insertion.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers.
     - sign-off early run in CI (constraint checks), and the sign-off
       clocks check on the routed layout (runs/010)
   * - S1
     - Holdoff replay sent blocks back to an engine, broke the 20-cycle limit
       and overran the reorder buffer.
     - serious
     - No replay. The latency is fixed.
     - ``test=holdoff``, ``test=latency`` (minimum equals maximum)
   * - S2
     - After a lost candidate, the next one entered with a stale armed state
       and could send a false event with d = 0.
     - serious
     - The next candidate enters with its hint, else the state its previous
       sample arms, else disarmed. The loss flag marks the gap.
     - Model loss check. The rule is not reached on the RTL, because the
       only loss at the ports, the skip of F1, is followed by a start
       candidate.
   * - S3
     - A transfer in the first cycle after reset was acknowledged but lost
       behind an AHB multiplexer.
     - serious
     - The address-phase registers have no reset and load whenever HREADY is
       high. A captured transfer waits for the end of the reset.
     - ``test=reset_ahb``, ``test=ahb``
   * - S4
     - Reset assertion reached synchronous data inputs asynchronously.
     - serious
     - Two stages with an asynchronous clear, two without. In scan mode the
       pin drives the reset.
     - ``test=reset_core`` in mid-traffic, and the sign-off crossings check
       (reset scheme) on the routed layout (runs/010)
   * - S5
     - The origin of the sample count was uncertain by 16 samples.
     - serious
     - ``ts_origin`` pulses 4 cycles after the edge that registers word 0.
     - every run takes its sample numbers from ``ts_origin`` and checks the
       delay
   * - S6
     - The start of the catch-up scan after arming could be read two ways.
     - minor
     - max(0, W - 960), rounded down to an even block. A commit while armed
       resumes where the search stopped, within the limit of F1.
     - ``test=rearm``, ``test=workload``
   * - M1
     - Stream stopped during a catch-up scan. The pair of the next word stays
       excluded, its oldest candidate is never granted, and in-order
       retirement then stops every grant. Catch-up and drains stop for good.
     - serious
     - The ring writes three cycles after the input register, so the word
       being written is registered with its valid. Its pair is excluded only
       while it is valid.
     - ``test=rearm`` (plays the case rearm_stopped, a catch-up scan with the
       stream stopped), model rate check with the stream stopped
   * - M2
     - 16 reorder slots with seven cycles from grant to resolution give 1,697
       crossings per 1,000 cycles against 1,800.
     - serious
     - Grants are bounded by a retirement credit, the oldest unretired number
       plus the filled run at the reorder head, at most 6. The model gives
       1,830 with the stream running.
     - ``test=workload``, model rate check, assertion ``slot_overwrite``.
       The assertion cannot see a result that lands in an empty slot too
       early.
   * - F1
     - A commit right after arming, or commits back to back, resume the
       catch-up scan where it stopped, more than 960 blocks behind W after a
       drain of up to 56 cycles. Nothing kept the distance below 1,024 blocks,
       beyond which the scan tests overwritten extrema and counts no loss.
     - serious
     - The scan resumes at the arming start max(0, W - 960), rounded down to
       an even block, when the stop block lies below it. The skip adds one to
       LOSS_COUNT and flags the next event, and the next candidate is still a
       start candidate.
     - ``test=commit_burst`` with clk_core at 4 ns (LOSS_COUNT 2, 2 and 4 in
       its last three rounds, every event as the model gives), and the
       assertion ``resume_distance`` in the search, which every bench run
       checks. With the clamp taken out, sign-off's bench failed on that
       assertion in commit_burst. At 1 GHz the bench's sequences resumed at
       most 946 blocks behind, so the skip is reached only with the slower
       core clock.
   * - F2
     - The term ``q_count == 0`` of the search's drain condition can be
       removed with no change at the ports (the one mutant that survives).
     - minor
     - None needed. Every queued candidate holds a sequence number from
       the oldest unretired one up to ``seq_next``, so an empty search
       pipeline, an empty reorder buffer and ``retire_seq == seq_next``
       leave the queue empty. The term is redundant, and the mutant is
       equivalent.
     - assertion ``drained_queue`` in the search, checked in every bench run
   * - E1
     - ORing the REVISION bits under the 0x01C decode alone shows them on
       HRDATA in IDLE cycles with the address left at 0x01C, in both ERROR
       cycles of a byte access and while a data phase waits out the fabric
       reset. A mapped term that misses one copy of the error logic gives a
       one-cycle ERROR.
     - serious
     - The two bits are ORed into read data bits 0 and 8 under the existing
       OKAY-read qualifier, and the 0x01C select joins the one mapped term
       that feeds the whole error logic (both ERROR cycles, HREADYOUT and
       the write enables).
     - ``test=ahb`` on the 1.1 RTL and the patched netlist: REVISION read,
       ignored writes read back, HADDR parked on 0x01C in idle cycles with
       HSEL and HTRANS varied, byte and halfword access to 0x01C, word read
       of 0x020, and a REVISION read waiting out a bus reset. HRDATA is
       checked in every cycle. Seven deliberately wrong RTL copies each
       failed the run. The sign-off's equivalence proof of the patched
       netlist against the synthesized 1.1 RTL (run 018).
   * - E2
     - Only one spare group lies beside the AHB slave. Ten set bits of a
       value such as 0x0D7A_0101 need about 20 gates for the ORs alone, so
       the patch would spill into groups inside the 1 GHz logic.
     - serious
     - The value is 0x0000_0101, two set bits. The patch was counted cell by
       cell on the 1.0 netlist (10 gates: 3 NOR2, 5 NAND2, 2 INV) and fits
       group 15, which keeps 15 logic gates spare afterwards.
     - ``make eco`` prints the spares used with their distances and the
       spares left in the group (run 018)
   * - E3
     - An ECO detailed route moves neighbours and clock trunks, which the
       frozen clock-tree item does not see, while hold at FF is +13.8 ps and
       no cell may be added to mend a miss.
     - serious
     - The 15 existing nets whose pins change keep their wiring, trimmed
       back from each lost pin on M1 to M3. The new nets and a branch to
       each gained pin are routed on M2 and M3 in a session where every
       other net is held as special wiring, and only that wiring is spliced
       into the layout. Only M1, V1, M2, V2 and M3 change, and every layer
       from V3 up is frozen.
     - ``make check-eco-layout`` (74,677 other nets, every cell, pin and the
       grid identical, the edited nets changed only as trimmed), the
       sign-off's frozen check with nets_rerouted 25, and ``make
       eco-timing`` (largest slack change elsewhere, run 018)
   * - E4
     - One design description drives both the base synthesis and the 1.1
       checks, so either 1.1's RTL and gate-level checks fail at 0x01C or
       the base layout is no longer 1.0's. The bench already has twelve
       runs.
     - serious
     - Each release has its own design description and configuration, the
       1.1 sources are patches applied to a copy, and the REVISION checks
       are in the existing AHB run.
     - ``make base`` (1.0 DEF and GDS byte for byte those of runs 016 and
       017), the 1.1 function checks in CI, and the 1.1 sign-off (run 018)
   * - E5
     - The views, own checks and timing-model comparison read the 1.0 final
       database, so 1.1's views would miss the patch and still pass, and a
       1.1 run under the 1.0 name overwrites the 1.0 record.
     - serious
     - RELEASE selects the database that the own checks, the views, their
       checks and ``make signoff`` read, 1.1 by default. 1.1 is recorded as
       ``drava_trg-1.1``.
     - run 018 (views and checks on the ECO database, record rows of
       ``drava_trg-1.1`` beside those of ``drava_trg``)
   * - H1
     - A shift-mode exception on scan-flop data pins, put in the one shift
       SDC that the 1.0 flow also reads, removes the 153 synchronizer D-pin
       hold cells from the 1.0 rebuild, so ``make base`` no longer gives the
       released layout and the 1.1 frozen start moves.
     - serious
     - The constraints do not change, and the crossing-class hold cells stay.
       Every flow file that the 1.0 and 1.1 builds read keeps its content;
       1.1.1 runs the same stage scripts through ``flow/release_stage.tcl``
       with its own settings, pins and reorder.
     - ``make base`` and ``make eco`` check the rebuilt 1.0 and 1.1 DEF and
       GDS against the released checksums (runs 023 and 025)
   * - H2
     - A new tree can land anywhere under 350 ps, so a chip closed with 1.1's
       model sees its port timing move by the latency change, and the chain
       order changes the test patterns.
     - serious
     - The tree is built by the same settings. Mean clk_core and hclk
       register arrivals at SS and FF within 15 ps of 1.1's; the timing
       models are compared arc by arc per port class; the chain list is a
       view and the integration notes say that patterns must be generated
       again.
     - ``make compare-arrivals`` and ``make compare-models`` (run 024),
       *Drava-TRG integration*, section Release 1.1.1 against 1.1
   * - H3
     - The functional repair runs before the shift repair and pads scan-input
       links too, and the flow records those cells as functional, so a
       reorder placed only before the shift repair, and a count by the
       repair's mode, miss them.
     - serious
     - The reorder runs right after the tree, before either repair, and every
       recorded hold cell is counted in the class of its worst hold path over
       both modes, as in run 016.
     - ``make hold-classes`` (run 024), ``make chain-links`` (runs 020 and
       024)
   * - H4
     - A synchronizer first stage on one leaf and its second stage on another
       forces a link across leaves that the grouping cannot avoid.
     - moderate
     - The stitch rules win over the leaf grouping, and forced links are
       reported.
     - ``make check-chain-order`` and the reorder's log (7 forced links, runs
       022 and 024), the floorplan check's chain rules and the scan shift check
   * - H5
     - Removing about 6,000 hold cells raises the SLVT share by about 9%.
     - moderate
     - Not a risk at 4.90%; the share is reported before and after.
     - own SLVT check (run 024)
   * - H6
     - A D-pin exception over every scan flop would hide paths beyond the 153
       that need it, and an assertion on the bench's own scan_en stimulus
       could not fail.
     - moderate
     - Withdrawn with H1: no exception is added in 1.1.1.
     - the sign-off's exceptions check (17 exceptions, as in 1.1, run 024)
   * - B1
     - The testbench's power-up held both reset pins low together for 7 ns,
       where the integration guide asked four hclk cycles. From seed 1 on the
       1.1.1 final netlist, and seed 48 of the simulator used by the RTL
       probe, the power-up request and bundle armed the core before the first
       COMMIT, and the events of blocks 0 to 23 were lost. The 1.0 and 1.1
       sign-offs ran the same sequence and drew no failing state.
     - serious
     - The integration guide derives the minimum overlap from the synchronizer
       depths with the hclk phase at its worst, and the testbench's power-up
       and full reset hold exactly that. The RTL, which meets the rule, is unchanged;
       clearing the bundle with the request is a candidate for the next
       functional release.
     - every bench run through its power-up; ``make bench-seeds`` on the 1.0
       and 1.1.1 RTL (530 runs each, 22 failing before and none after) and
       the sign-off's netlist bench of 1.0, 1.1 and 1.1.1 (24 of 24 each),
       run 026; ``make test-bench-seeds``, in CI
   * - G1
     - With A stages from the input register to the grant, R from the grant
       to the read and W from the input register to the write, a block's
       read meets its own pair's write when A + R - W is 7 or 0 mod 8, and an
       isolated live edge then waits two cycles for its grant. The plan gave
       1.x as A = 5, R = 2, W = 2, so two stages added ahead of the grant
       would have given 7 and 21 cycles against the limit of 20.
     - serious
     - A + R - W is held away from 7 and 0. The ring writes three cycles
       after the input register, so 1.x has W = 3 and A + R - W = 4, where
       the plan's figures gave 5. Release 2.0 adds no stage ahead of the
       read and one after resolution, in the interpolation, so A, R and W
       stay 5, 2 and 3 and the uncontended latency is 18 cycles. The cycle
       model derives the meeting rule from the write rotation and gives the
       latency of every depth set before the RTL changed.
     - ``make model`` (pipeline depths: 17 cycles in every block phase for
       1.x, 18 for the 2.0 depths, the two-cycle wait at A + R - W = 7, and
       its failing cases); the bench's latency run on the 2.0 RTL, 18 cycles
       (run 029)
   * - G2
     - The plan named the level ``drava_trg-2.0``. A top module, DEF design
       or GDS structure cannot carry that name, and the chip instantiates
       ``drava_trg``.
     - moderate
     - ``drava_trg-2.0`` names the sign-off configuration and record only.
       The top module and every view keep ``drava_trg``.
     - the sign-off's design check of ``signoff/drava_trg-2.0.toml``, whose
       design description names the top ``drava_trg``, in CI; the 2.0
       layout's DEF design and GDS top cell ``drava_trg`` (run 029)
   * - S1
     - No crossing can be safe under every reset order. If ``rst_ahb_n``
       stays high until ``rst_core_n`` has first risen, nothing tells the
       power-up request and bundle from a COMMIT, and a COMMIT at the edge at
       which the bus domain enters reset has no order against that entry.
     - serious
     - At power-up ``rst_ahb_n`` must be low, with hclk running, before
       ``rst_core_n`` first rises, with no overlap length. The load rule
       allows either outcome, always whole, where a COMMIT lies within one
       hclk period and the 0.6 ns crossing bound of a bus reset entry.
     - the power-up points of the reset-order grid, ``scripts/reset_grid.py``
       (run 035), and the sign-off bench run ``test=reset_order`` (the whole 2.1 sign-off, run 035)
   * - S2
     - Clearing the request from the asynchronous first stages of the
       synchronizers only makes the clear earlier. It shortens t_both but
       keeps an overlap rule.
     - serious
     - ``request_sent``, loaded with the next request AND CORE_READY, goes
       through the request synchronizer, and the core takes the request only
       after it has seen it low since its reset (``request_seen_low``). No
       overlap is needed. Each pin keeps a minimum pulse: 7.8 ns on
       ``rst_core_n`` at power-up, then 5.0 ns, and 13.0 ns on ``rst_ahb_n``.
     - ``scripts/latest_time.py``: every case leaves at least one clk_core
       edge at 4 ns and 0.8 ns, the least at power-up (0.8 ns). It fails a
       3.2 ns clk_core and a 2.5 ns crossing bound
       (``tests/latest_time/short_margin.sh``).
   * - S3
     - The planned test could not see the fault, so release 2.0 would have
       passed it.
     - serious
     - The reset-order grid runs one simulation from a random power-up state
       for each point, across power-up orders, overlaps, COMMIT offsets and
       hclk phases.
     - ``tests/reset_grid/fails_on_2.0.sh`` in CI, and the whole grid, which
       fails on 2.0 and passes on the 2.1 RTL and the ECO netlist (run 035)
   * - S4
     - ``test=reset_order`` does not fit in the twelve bench runs of a design
       description.
     - serious
     - ``test=reset_core`` and ``test=reset_ahb`` are merged into
       ``test=reset_domains`` in the 2.1 description, which leaves room for
       ``test=reset_order``.
     - the twelve runs of the 2.1 description in the sign-off bench (the whole 2.1 sign-off, run 035)
   * - S5
     - The plan overstated the spares that the change leaves. The 2.0
       netlist has no single net for the REVISION select, which synthesis
       folded into a complex read-data gate, and the two new flops must be
       wired from spares and linked into the chains.
     - moderate
     - Counted cell by cell on the 2.0 netlist: 2 flops and 11 gates, 1 hclk
       and 1 clk_core flop, 4 NAND2 and 2 INV for the reset order, and
       1 NAND2, 2 NOR2 and 2 INV for REVISION bit 0, whose select is built
       again from the address decodes. The group keeps 3 hclk and 3 clk_core
       flops, 4 INV, 3 NAND2, 6 NOR2, the AO22 and 6 buffers.
     - the 2.1 ECO script, ``eco/rev2.1/patch.tcl`` through
       ``flow/eco_edit.tcl``, which wires the two spare flops and links each
       into a scan chain, in the 2.1 sign-off (run 035)
