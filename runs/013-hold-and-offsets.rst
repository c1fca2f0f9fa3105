Hold buffers by class, the offset table and the shift-mode clock groups
=======================================================================

The routed layout of run 010 (layout commit 2b8314d, build folder ``build``, DEF sha256 3d7ec9dd4517) was
timed again with the parasitics of the whole sign-off run ``build/signoff/full2``, which read the same DEF.
Each report session reads one corner, as sign-off does, with propagated clocks, and the reports check that the
sign-off run and the layout match before they use its figures. Nothing was rebuilt, and no sign-off was run.
The commands were these (4 threads)::

  make offsets hold-classes shift-spread SIGNOFF_RUN=build/signoff/full2 PNR_THREADS=4
  make test-offsets test-hold-classes test-shift-spread SIGNOFF_RUN=build/signoff/full2 PNR_THREADS=4

The layout timer agrees with sign-off on hold and on the clock arrivals, and reads setup slightly lower on the
same worst path (``u_ingest.blk_next[7]`` to ``u_search.scan_entry[35]``):

=====================================================  ============  ==========
Figure                                                 Layout timer  Sign-off
=====================================================  ============  ==========
Setup WNS, func at SS                                  +50.0 ps      +53.9 ps
Hold WNS, func at FF                                   +13.6 ps      +13.6 ps
scan_clk mean register arrival in shift, SS            305.7 ps      306.3 ps
Register farthest from that mean in shift, SS and FF   21.5, 23.3    21.5, 23.3
=====================================================  ============  ==========

Offset table
------------

``doc/clock_offsets.rst`` is now generated from the routed tree by ``make offsets``. The arbiter's cycle is
split in four, because the grant is registered ahead of the pair address registers. The tightest ring class
is the grant loop inside the queue and arbiter, whose registers launch and capture its own paths, so no offset
of the ring group can move its slack. The bank read keeps 493 ps at SS. The tightest hold of the ring classes
is 14.1 ps at FF into the bank write data pins, and 20.0 ps into the bank enables::

  report offsets: class a grant_loop setup 102.3 ps u_queue.head[49]$_DFFE_PP_/QN -> u_queue.head[79]$_DFFE_PP_/D, ...
  report offsets: class c bank_write ... hold 14.1 ps u_ring.pair_wdata[391]$_DFF_P_/QN -> u_ring.g_bank[7].u_sram.u_macro/wd_in[7]

=============================================  ===========  ==========  ======
Class                                          Setup at SS  Hold at FF  Offset
=============================================  ===========  ==========  ======
(a) Arbiter grant, queue heads, bank address   +102.3       +20.0       none
(b) Bank read data to the engines              +492.9       +184.5      none
(c) Ingest to the bank write pins              +340.9       +14.1       none
(d) Extrema memory, for comparison             +122.7       +16.3       none
=============================================  ===========  ==========  ======

Every class keeps more than the 45 ps margin that the table asks before an offset is considered, so no offset
is scheduled and ``flow/clock_offsets.txt`` stays absent. The SRAM clock pins of the banks could move up to
100 ps earlier and 14.1 ps later with every class still met, and the pair registers 14.1 ps earlier and
29.3 ps later. Each SRAM clock pin lies within 9.2 ps of its pair and engine registers:

==============  ========  =========  =========  ========  =========  =========
SRAM            SS clock  less pair  less read  FF clock  less pair  less read
==============  ========  =========  =========  ========  =========  =========
Banks 0 and 1   259.0     -1.7       -9.0       173.6     -3.0       -7.7
Banks 2 and 3   275.7     +8.1       +7.7       187.5     +4.1       +6.2
Banks 4 and 5   269.8     +2.5       +1.7       181.3     +0.4       0.0
Banks 6 and 7   275.6     +6.1       +7.6       187.6     +4.3       +6.3
Extrema         265.0     +0.5       +1.1       177.3     -0.1       -0.4
==============  ========  =========  =========  ========  =========  =========

Each row is the mean of its two macros, in ps. The table in ``doc/clock_offsets.rst`` gives each macro.
``make check-clock-tree`` on the same parasitics still passes: 297.0 ps of insertion, 22.2 ps of skew over
13,072 sinks, and the ring group 1.0 ps from the register tree.
Against the placement figures of the old table, with ideal clocks, the routed tree gives:

=================================================  =========  ======
Paths, setup at SS                                 Placement  Routed
=================================================  =========  ======
Pair registers to the bank pins                    +651       +523.8
Bank read data to the engine registers             +499       +492.9
Extrema memory address and enables                 +204       +122.7
Extrema read data to the search registers          +179       +136.4
Worst path of the block                            +97        +50.0
=================================================  =========  ======

Hold by class
-------------

``make hold-classes`` times both modes at FF and puts each hold buffer in the class of the worst hold path
through it, over both modes. The layout has no ``hold_added`` lists of the repair, so the report took the
instances named hold<N> as the hold buffers (7,228, the same set that ``make check-hold-buffers`` counts).

==============================  =======  ========  =====  =============
Class                           Buffers  Area um2  Share  Worst hold FF
==============================  =======  ========  =====  =============
Ingest to the bank write pins   936      56.8      0.53%  +14.1 ps
SRAM address and enables        46       2.8       0.03%  +19.4 ps
Scan shift                      5,637    329.6     3.08%  +13.6 ps
Reset paths                     0        0.0       0.00%  +15.3 ps
Crossing paths                  151      10.0      0.09%  +31.0 ps
Other                           458      33.3      0.31%  +18.2 ps
All hold buffers                7,228    432.4     4.04%
==============================  =======  ========  =====  =============

The share is of the 10,704.2 um2 of standard cells, and the limit is 10%. Three quarters of the hold area sits
on the scan chains, where a flop's output runs straight to the next flop's scan input. Of the write class,
820 buffers sit between the pair data registers and the bank write data pins, and 105 between ingest and the
extrema write data. "Other" is mostly input ports with a minimum input delay of 0 (258 on ``smp_data``, 78
on the AHB inputs) and the ring's read candidate into the engines (115). The worst hold paths of the block
are scan paths into the reorder slots::

  report hold classes: worst  1    13.6 ps scan         u_retire.g_slot[0].samples_stored[54]$_DFF_P_/QN -> u_retire.g_slot[7].samples_stored[54]$_DFF_P_/SI
  report hold classes: worst  4    14.1 ps ingest_write u_ring.pair_wdata[391]$_DFF_P_/QN -> u_ring.g_bank[7].u_sram.u_macro/wd_in[7]

The crossing buffers (108 on the configuration bundle, 40 on the Gray count synchronizers) are placed only
for shift mode, where both clock roots carry scan_clk and the timer checks hold on the data pins of the scan
flops although scan_en selects their scan inputs. Functional mode has no hold check across the crossings.
Whether these 10 um2 can be saved with a constraint was not tried.

Shift-mode clock groups
-----------------------

``make shift-spread`` sorts the registers by the clock mux above them and compares the means:

=====================================  ========  ========
Figure (ps)                            SS        FF
=====================================  ========  ========
clk_core group mean, 13,062 registers  306.2     186.8
hclk group mean, 377 registers         287.7     165.4
Spread of the group means              18.6      21.3
Register farthest from the mean        21.5      23.3
Sign-off bar for port registers        500       500
=====================================  ========  ========

Sign-off holds each register on a port path within 5% of the clock period of the mean arrival
(``signoff/drava_trg.limits.toml`` sets no tighter value), which is 500 ps for scan_clk. The spread is under
5% of that bar, so the two delay buffers of run 010 are enough.

Not checked
-----------

No offset is scheduled, so the 20 ps realization rule of ``make check-clock-tree`` is still exercised only by
its own test. The offset room takes one offset in ps for setup at SS and hold at FF and ignores how the tree
would be rebuilt. Each class's worst slack comes from the worst path of each endpoint, so a second class at
the same endpoint can hide behind the first. The format of the ``hold_added`` lists is assumed (an instance
name first on each line, ``#`` for comments), because the flow does not write them yet.
