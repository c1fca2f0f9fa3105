Spare cells, a measured scan clock delay and hold cells by record
=================================================================

The layout now carries spare cells for metal-only changes (47644cc). After scan stitching, 16 groups are
placed near the main units, eight of them along u_retire. Each holds eight INVx2, eight NAND2x1, eight
NOR2x1, one AO22x1 (a 2:1 mux with a spare inverter), four BUFx2, two BUFx4, four clk_core SDFHx1 and
TIELOx1 cells for the inputs. The group beside the AHB slave also has four hclk flops. Gates and ties are
dont_touch, and the flops are not, so that the tree builder clocks them. All 694 spares came through every
repair step.

The two BUFx2 ahead of the hclk mux's scan input are now chosen in the clock-tree stage (dad0718). Once the
trees are built, the stage times shift mode and takes the gap between the mean late arrivals at SS of the
clk_core and hclk flops on scan_clk. It then adds one delay cell at a time, each of the size that leaves the
least gap. On run 010's placed database the gap was 88.0 ps before and 8.9 ps after one HB4xp67. On the new
placement it was::

  cts: shift gap before 107.9 ps at SS, 59.8 ps at FF, between the mean arrivals of 13126 clk_core and 381 hclk flops
  cts: shift gap after -1.9 ps at SS, 13.2 ps at FF, with 2 cells ahead of u_clock_mux_ahb.u_mux/B1: HB4xp67_ASAP7_75t_R, HB1xp67_ASAP7_75t_R

Every hold repair now writes the cells it added to ``hold_added_*.txt`` in its stage folder (0db1ab2), and
the hold buffer check counts those records instead of names.

What was run
------------

``make gds`` rebuilt the floorplan (the settings had changed) through the GDS in ``build/``. The synthesized
netlist was kept, because its inputs had not changed. ``make ci-flow``, ``make equivalence`` and ``make early``
passed on the global and placed layouts. ``make own-checks`` and ``make check-floorplan`` passed on the
rebuilt layout, and ``signoff run signoff/drava_trg.toml --only slack,electrical -j 4 --out
build/signoff/slack`` passed slack (42 of 42) and failed electrical (7 of 13)::

  fail slew/func/SS: 2 pins over; worst clkgate_enable9380/A 0.6092 ns (at most 0.32), u_clock_mux_core.u_select_n/Y 0.5788 ns (at most 0.32)
  fail slew/func/FF: 1 pins over; worst clkgate_enable9380/A 0.3213 ns (at most 0.32)

The same two pins fail in shift mode and at TT. Both lie on the scan_en nets, and the cause was not looked
into. The whole sign-off, and its clocks check in particular, was not run.

=========  ==========  =========================================================
Stage      Run time    Notes
=========  ==========  =========================================================
place      29 s, 38 s  floorplan and global placement, then detailed placement
cts        89 s        with the shift-mode balance, about 40 s of it
route      128 s       global and detailed route, two hold ECOs
final      36 s
gds        171 s       stream and routed picture
=========  ==========  =========================================================

The router ended with 0 violations in every pass, and the final DRC and antenna reports are empty.

Results
-------

====================================  ======================  ======================
Figure                                Run 010                 Run 011
====================================  ======================  ======================
Placed cells                          71,495                  74,245 (74,397 with ties)
Spare cells                           none                    694, 0.93% of the final cells
Utilization, placed and final         54.3%, 55.6%            54.4%, 56.0%
Setup WNS func at SS, sign-off        +53.9 ps                +68.3 ps
Setup WNS shift at SS, sign-off       +281.6 ps               +383.4 ps
Hold WNS at FF, sign-off              +13.6 ps                +12.3 ps, both modes
Hold cells, share of cell area        4.04% (by name)         9,618, 5.34% (by record)
clk_core skew, insertion (own check)  22.0 ps, 296.2 ps       27.5 ps, 312.7 ps
Shift gap on extracted wires, SS      +21.0 ps                -52.8 ps
Shift gap on extracted wires, FF      +19.3 ps                -1.7 ps
Spread of all scan_clk sinks, SS      35.6 ps                 72.7 ps
====================================  ======================  ======================

The shift gaps of both runs were read from the final databases with extracted wires, by the same
measurement as in the clock-tree stage. A positive gap means that the hclk group arrives first.

Hold cells by stage, as recorded:

=========================  ======  ============
Record                     Cells   Cell area
=========================  ======  ============
cts, functional            3,905   2.22%
cts, shift                 1,704   0.97%
route, global routes       1,825   0.98%
route, shift ECO           1,870   1.00%
route, functional ECO        314   0.17%
=========================  ======  ============

Regressions
-----------

The scan clock delay that balances the groups on placement estimates is about 50 ps too long at SS on the
routed wires, so the hclk group now arrives late in shift mode, where run 010's two BUFx2 left it 21 ps
early. The HB cells are far slower than estimated behind the long scan_clk wire at SS, while at FF the
estimate held. The spread of all scan_clk sinks doubled, which may fail sign-off's port skew limit (5% or
30 ps) in shift mode. The delay should be measured again on extracted wires in the shift ECO, or chosen from
buffers alone.

Balancing also costs hold cells. In shift mode the synchronizers' first stages (u_status_sync.u_gray_sync)
keep their hold check on D from the clk_core registers, and once the hclk group is no longer early these
paths miss by up to 79 ps at the tree. Shift hold repair at the tree added 1,704 cells (run 010: 341), the
shift ECO 1,870 (run 010: 214), and the hold share rose from 4.0% to 5.3%. scan_en holds every SE high in
shift mode, so the D pins capture nothing there. A hold false path to the scan flops' D pins in
constraints/shift.sdc would remove this work, but the constraints were left unchanged here.

The stage report counts spares among CORE cells only, so it shows 564 of the 694, without the 130 ties.
