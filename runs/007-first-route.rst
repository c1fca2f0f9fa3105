First clock tree and routing
============================

The placed design of run 006 went through the clock tree, repair in both modes, global and detailed routing,
hold repair on extracted wires, fill and the GDS (build folder of commit 1de35f2, 8 threads). Four runs were
needed, and each decided part of the stages.

The first tree was built from LVT BUFx12 alone and reached 345 to 363 ps of insertion, over the 350 ps limit,
because one small buffer size makes a deep tree. SLVT buffers of three sizes (BUFx12, BUFx16f, BUFx24) with a
BUFx24 root gave 278 to 295 ps at the tree builder's estimate, and the SRAM clock pins are detached before the
tree and hung on the nearest register leaf after it, so that the SRAMs are not put on a tree of their own.

The second and third runs showed hold misses of up to 8.3 ps at the fast corner into the write data of banks 6
and 7, and a shift hold miss of 52.6 ps at scan_in[8]. Both were faults of the flow, not of the layout. Extraction
without its timing option leaves the timer on ideal wires, and the first hold repair after routing ran in an
incremental routing session, which drops the extracted parasitics and repairs on placement estimates. The stages
now write a SPEF after extraction, read it back in the incremental session, read the constraints again so that
the port budgets find their reference pins on real latencies, and then repair. Setup repair at global routing
also removed 281 buffers that shift hold repair had added, because they look idle under functional case
analysis, so it now keeps them.

==============================  =========  ===  =========  ============================  =====  ======  ==========
Stage (run 4)                   Setup WNS  TNS  Hold WNS   Overflow                      DRC    Cells   Area (um2)
==============================  =========  ===  =========  ============================  =====  ======  ==========
Placed (input)                  +97.0      0    n/m        none estimated                n/m    63,741  n/m
Tree, func repaired             +49.1      0    +15.0      n/m                           n/m    68,345  10,513
Shift hold repaired             +65.6      0    +15.0      n/m                           n/m    68,572  10,529
Global route, repaired          +60.6      0    +15.1      none (tightest 120%)          n/m    71,065  10,696
Detailed route                  n/m        n/m  n/m        n/m                           0      71,065  n/m
Extracted, both modes repaired  +78.2      0    +15.0      n/m                           0      72,517  10,780
==============================  =========  ===  =========  ============================  =====  ======  ==========

Slack in ps at SS for setup and at FF for hold, as the flow reports it. The router started with 9,442
violations and reached 0 after seven iterations. Hold cells take 4.7% of the cell area, SLVT cells are 7.4% of
the cells, and the tree has 542 buffers. clk_core arrives at 235.5 to 310.0 ps at SS with the derates. No clock
offset was scheduled, because the ring and extrema paths had 179 to 651 ps of setup slack at placement.
