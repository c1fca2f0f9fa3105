Release 2.0 closure reports and a trial of the setup repair
===========================================================

The own reports that run 031 left out were run on its layout (flow 38f04f5, sign-off parasitics of run 031):
``make offsets``, ``hold-classes``, ``chain-links``, ``cell-power`` and ``signoff-paths`` with
``RELEASE=2.0``, and ``make compare-models`` of 2.0 against 1.1.1. Reading them showed that the reports, the
clock tree check and the timing-model check had timed every release under ``constraints/func.sdc`` and
``shift.sdc``, so on 2.0 at 1.0 ns. They now take the release's constraints from make (db20a5c), and the clock
tree check (insertion 311.3 ps, skew 27.5 ps) and the timing-model check (every row within 3 ps) pass again
under the 2.0 constraints. Their figures did not move, since neither depends on the period.

Offsets and the SRAM clock pins
-------------------------------

No offset is scheduled (``doc/clock_offsets_2.0.rst``). No class falls below the 45 ps margin at SS or misses
hold at FF:

=================================================  ===========  ==========
Paths at the SRAM pins                             Setup at SS  Hold at FF
=================================================  ===========  ==========
Pair registers to the bank address and enables     +410.7 ps    +6.7 ps
Pair registers to the bank write data and enables  +414.0 ps    +10.5 ps
Bank read data to the engine input registers       +345.5 ps    +185.8 ps
Search to the extrema address pins                 +105.7 ps    +19.3 ps
Ingest to the extrema write pins                   +154.7 ps    +18.6 ps
=================================================  ===========  ==========

The hold figures rest on the typical-only SRAM views and are estimates.

Hold cells, chain links and power
---------------------------------

``make hold-classes``: 2,321 recorded hold cells, 160.8 um2, 1.44% of the standard-cell area. By class:
ingest to the bank write pins 938 (+10.5 ps worst at FF), SRAM address and enables 70 (+6.7 ps), scan shift
428 (+10.2 ps), reset paths 2 (+13.6 ps), crossing paths 192 (+24.6 ps, shift) and other 691 (+14.9 ps).

``make chain-links``: 14,050 links in 16 chains. 13,513 links have both ends on one clock leaf, 85 on sibling
leaves and 452 part higher in the tree. 347 links carry recorded hold cells (425 cells). At sign-off the worst
link has +10.2 ps of hold at FF. The flow's own extraction is at most 7.8 ps optimistic against sign-off over
every endpoint, within the 10/10/7 ps margins of the repairs. The check also counts 328 delay cells outside the
hold records: 173 input port buffers and 111 repair buffers that were sized to HB1 cells, and 36 hold cells of
the last repairs.

``make cell-power``: standard cells 21.141 mW at SS on the workload, of which the recorded hold cells take
0.343 mW (1.6%).

Rate loops at sign-off
----------------------

``make signoff-paths`` (SS, sign-off parasitics). The timer there reads the worst path at +37.0 ps, where the
sign-off read +32.9 ps.

====================  ===========  ==============================================================
Loop                  Setup at SS  Worst path
====================  ===========  ==============================================================
Grant and queue head  +46.4 ps     ``u_queue.head[16]`` to ``u_queue.head[89]``
Scan pointer          +99.7 ps     ``u_search.scan_entry[2]`` to ``u_search.scan_below[2]``
                      +61.7 ps     into it: ``u_search.stop_entry[2]`` to ``scan_below[3]``
Resolution            +58.2 ps     ``u_retire.gap_select[13]`` to ``u_retire.retire_seq[4]``
Holdoff count         +68.8 ps     ``u_retire.hold_index[1]`` to ``hold_remaining[9]``
                      +46.3 ps     into it: ``u_retire.head_select[3]`` to ``hold_remaining[10]``
Extrema read address  +105.7 ps    ``u_search.scan_entry[27]`` to extrema macro 0 ``addr_in[6]``
====================  ===========  ==============================================================

The grant loop and the paths into the holdoff count are the tightest loops, 9 ps behind the sample bus. The
grant loop is therefore not the path that sets the block's slack, but it is the next register path to fix.

Placement against sign-off
--------------------------

The ten worst endpoints at sign-off, with the slack of the same endpoint at placement, the arrival at the start and the capture clock, the delay of HB cells on the path and the wire delay (ps):

========  ======  =====================================================  =====  =======  ===========  =====
Sign-off  Placed  Path                                                   Start  Capture  Delay cells  Wires
========  ======  =====================================================  =====  =======  ===========  =====
+37.0     +177.0  ``smp_valid`` to ``u_ingest.in_valid``                 715.6  258.2    183.6        17.5
+38.9     +141.6  ``smp_valid`` to ``u_ingest.pin_word[1]``              715.6  257.1    138.0        13.1
+45.9     +156.6  ``smp_valid`` to ``u_ingest.pin_word[2]``              715.6  257.0    138.0        13.1
+46.3     +116.6  ``u_retire.head_select[3]`` to ``hold_remaining[10]``  300.9  258.1    0            10.9
+46.4     +115.7  ``u_queue.head[16]`` to ``u_queue.head[89]``           296.1  254.1    0            5.7
+46.6     +124.7  ``u_retire.retire_credit[2]`` to ``u_queue.head[80]``  299.2  256.1    0            12.4
+46.7     +120.4  ``u_retire.head_select[3]`` to ``hold_remaining[6]``   300.9  258.1    0            10.9
+46.8     +116.7  ``u_retire.head_select[3]`` to ``hold_remaining[7]``   300.9  258.2    0            10.9
+47.0     +116.9  ``u_retire.head_select[3]`` to ``hold_remaining[9]``   300.9  258.2    0            10.9
+47.1     +117.7  ``u_retire.head_select[3]`` to ``hold_remaining[8]``   300.9  258.1    0            10.8
========  ======  =====================================================  =====  =======  ===========  =====

A port starts at the reference register's late clock (302.3 ps), plus the 400 ps budget and 13.3 ps of the
driving cell. Three classes moved:

- Clock tree. Placement times ideal clocks. At sign-off every register path above launches about 300 ps late
  and captures about 256 ps early, which costs 40 to 45 ps with the 5% derate. The median endpoint of the queue
  lost 95 ps, of retirement 62 ps, of the extrema memory 75 ps and of the event port 32 ps.
- Port paths against the mean-arrival budget. The sample-bus registers sit beside the clock entry and capture
  44 ps before the reference, a loss that the register paths share in kind.
- Repair after routing. The smp_valid net is driven by an HB1xp67 cell (138 ps at SS with a 249 ps slew), and
  ``in_valid`` carries 45.6 ps of hold cells. The trial below showed that the shift-mode hold repair on the
  extracted wires resizes that buffer, a BUFx3 SLVT cell up to detailed routing, because scan flops keep an
  unconditioned hold check on D in shift mode.

Wire parasitics add 5 to 17 ps. The placement estimate should not carry a clock latency for the port paths
alone, because register paths lose as much to skew and OCV, which placement cannot see either. The repair
after the tree times both with propagated clocks.

Trial: hold delay cells barred from the setup repairs
-----------------------------------------------------

The setup repairs after the tree and at global route run while the hold delay cells are free, and run 031 had
111 repair buffers and all 173 input port buffers on HB cells. A trial layout barred them for every
``repair_timing -setup`` through the release driver and was built to GDS in a separate build folder (flow
8bfd609 plus that change, 5.5 minutes), then timed by ``signoff run --only slack,electrical,clocks``. Both
checks passed (clocks ran as part of slack):

====================================  =============================  ==========================
Item                                  Run 031                        Trial
====================================  =============================  ==========================
Setup func SS / TT / FF               +32.9 / +120.8 / +143.6 ps     +18.5 / +122.0 / +144.1 ps
Setup and recovery shift SS           +429.5 ps                      +460.1 ps
Hold FF / SS                          +6.7 / +27.8 ps                +11.0 / +29.0 ps
Worst setup path                      ``smp_valid`` to ``in_valid``  the same
Flow's own final setup, hold          +37.3, +9.5 ps                 +25.5, +11.5 ps
HB cells as input buffers             173                            66
HB cells as repair buffers            111                            1
Cells, hold cells by the flow's rule  72,183, 2,649                  72,159, 2,401
====================================  =============================  ==========================

The sample bus stayed the worst class and lost 14 ps, because the buffer of smp_valid was still sized to HB1
by the shift-mode hold repair. The change was withdrawn and the flow of 2.0 stays that of run 031.

What was not run
----------------

``make compare-models`` fails on 2.0 against 1.1.1: in shift mode at every corner, 66 arcs exist only in
1.1.1, a negative-unate combinational arc from ``rst_ahb_n`` to each of ``ahb_hrdata[31:0]`` and
``ahb_hreadyout`` (with and without its sdf_cond). The 1.1.1 netlist builds the AHB response with a
reconvergent path (the bypassed reset reaches one AND4 directly and again through the reject and HRESP
logic and an inverter), and the 2.0 netlist does not. Both outputs are positive unate in the reset in both
netlists, so the 1.1.1 arc can only time a glitch, and the AHB outputs carry nothing in shift mode. Every
other pin and arc pairs; the differences by port class are in the integration guide. No whole sign-off and
no mutant run were made for these reports.
