Sizing by engine count
======================

Synthesis of the tree at 770420c at the slow corner, with LVT, RVT and SLVT cells, the register names kept and
the functional constraints. The engine count was passed to synthesis only. Placed counts come from the whole
flow through repair at placement, with scan flops swapped, chains stitched and ports buffered.

=============  ========  =================================  =========  =================  =====  ====================
Engines        Cells     Cells without buffers and ties     Registers  Cell area (um2)    SLVT   Placed cells
=============  ========  =================================  =========  =================  =====  ====================
1              42,640    42,513                             11,892     6,737              5.9%   about 46,700 (x1.095)
2              58,556    58,189                             13,248     8,695              6.8%   64,130 (measured)
3              63,684    63,475                             14,604     9,853              7.2%   about 69,700 (x1.095)
=============  ========  =================================  =========  =================  =====  ====================

One engine comes nearest the requirements' estimate of about 49,000 placed cells, but it retires at most one
crossing per cycle, so it can never reach the specification's 1,800 crossings per 1,000 cycles. Two engines are
the smallest count that can, so NUM_ENGINES stays at 2 and the block places about 64,000 cells, 31% above the
estimate. Nothing was padded or cut.

Most of the size is the reorder buffer in retirement: 16 slots of about 420 bits each, because every slot keeps
the block's 33 samples for the interpolation that follows selection. Retirement alone synthesizes to about
32,300 cells. An earlier tree (de6e070) gave 58,469, 70,497 and 82,888 cells before the reorder slots were
given clock gates in place of hold multiplexers.

The outline is derived from the synthesized cell area rather than from the plan's estimate: 8,695.0 um2 plus
10% for scan and repair, plus 12,640.3 um2 of macros, at 53% utilization less the taps, gives 42,240 um2 of
core, or 251.7 x 167.9 um at 3:2.
