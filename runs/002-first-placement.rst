First placement of the whole design
===================================

The first complete RTL (f0e77f7 with the retirement unit of that hour) went through synthesis, the floorplan,
scan flop swap, global placement, scan stitching and repair at placement. Clocks are ideal.

==========  ========  ====  ============  ===========  ==========
Mode        WNS (ps)  TNS   Cells         Utilization  Core (um)
==========  ========  ====  ============  ===========  ==========
func        +45.9     0     61,459        54.1%        251.0 x 167.4
shift       +542.7    0
==========  ========  ====  ============  ===========  ==========

The worst paths were the word extrema tree in ingest (u_ingest.in_data to u_ingest.a_max, about 25 levels and
880 ps), the straddle select in retirement and the live search's next block. Synthesis alone had estimated
-178 ps on retirement's slot information from the engine results, which placement did not show. The crossings
met their 0.7 ns bound with 486 ps to spare, and the AHB outputs with 1,018 ps. No RTL change followed from
this run. The later retirement rework (clock-gated slots, holdoff length from two precomputed values) moved the
worst path into retirement, at +72 to +98 ps in later runs.
