Resume clamp, spare cells and the clock mux copies
==================================================

This run took the design from the clean rebuild of run 014 to the layout of the release. It joined the
changes below and was judged at placement, at the clock tree and by the slack, electrical and clocks checks
of the sign-off on the routed layout. The layout was then built again in ``build/`` at 8f1302b, where it
came out the same, and the whole sign-off of run 016 was run on it.

==========  ==============================================================================================
Commit      Change
==========  ==============================================================================================
1deaa27     The search clamps a resume after a commit to 960 blocks behind the write point and counts the
            skip as one loss (review finding F1). The only RTL change after the freeze.
8f1302b     Assertions ``resume_distance`` and ``drained_queue`` in the search, for every bench run.
            Synthesis ignores them.
47644cc     694 spare cells in 16 groups near the main units (run 011).
dad0718     The scan_clk delay ahead of the hclk mux is chosen in the clock-tree stage from the measured
            shift-mode gap (run 011).
0db1ab2     Every hold repair records the cells it adds, and the hold-buffer check counts the records.
9cbb664     The tree builder no longer copies the clock muxes.
==========  ==============================================================================================

RTL change
----------

Synthesis of the clamp gave 58,188 cells against 58,049 (+139, 0.24%). The new compare does not limit the
clock: at placement the worst func path is the search's own scan_entry increment (+83.4 ps against a
placement repair margin of 60 ps), and the synthesized netlist gives the new paths 266 ps or more at SS
without wires. The bench's ``commit_burst`` run failed on the frozen RTL and passes with the clamp. With the
clamp taken out again, the sign-off bench failed on the new assertion::

  fail run/test=commit_burst,core_ns=4: %Error: trg_search.sv:385: Assertion failed in
  drava_trg_tb.dut.u_search.resume_distance: 'assert' failed.

The run reaches the clamp only with clk_core slowed to 4 ns. At 1 GHz every sequence that the bench tried
resumed at most 946 blocks behind, because the bus handshake brings a bundle to the core about 30 core
cycles after the previous one and the scan gains in that time. The worst case of the specification's
derivation (a 56-cycle drain of 32 queued candidates on one bank pair) was not built in the bench.

Clock mux copies
----------------

Run 011 failed the sign-off's slew check on two pins::

  fail slew/func/SS: 2 pins over; worst clkgate_enable9380/A 0.6092 ns (at most 0.32),
  u_clock_mux_core.u_select_n/Y 0.5788 ns (at most 0.32)

With the spare flops as new sinks the tree builder had copied the clk_core clock mux
(``clone_1_u_clock_mux_core_u_mux``, placed in the middle of the block) and driven both select inputs
through BUFx24 cells from the mux's small select inverter. The copy also took a long scan_clk signal net into
the clk_core tree, which moved the shift-mode arrival of half the clk_core flops. The tree builder now runs
with its option against gate copies (``CTS_CLONE_OPTION`` in ``tools/tools.mk``). No copy and no
``clkgate_enable`` buffer remain, and the electrical check passes (13 of 13).

Scan clock balance
------------------

The clock-tree stage measured, chose and measured again::

  cts: shift gap before 95.5 ps at SS, 55.1 ps at FF, between the mean arrivals of 13126 clk_core and 381 hclk flops
  cts: shift gap after -11.3 ps at SS, 9.5 ps at FF, with 2 cells ahead of u_clock_mux_ahb.u_mux/B1: HB4xp67_ASAP7_75t_R, HB1xp67_ASAP7_75t_R

On the routed layout with the sign-off's extraction (``make shift-spread``) the gap is -40.7 ps at SS
(hclk group 40.7 ps after the clk_core group) and -8.4 ps at FF. The stage's wire estimate thus puts the hclk
group about 30 ps early at SS. Every register lies within 40.7 ps of the mean scan_clk arrival, against the
sign-off's port-register bar of 500 ps in shift mode, and the sign-off clocks check passes (13 of 13, clock
skew over all scan_clk sinks 53.5 ps, port skew 41.0 ps). In run 011, with the mux copy, the routed gap was
-52.8 ps at SS.

Results
-------

==========================================  ====================  ====================
Figure                                      Run 014 (8c929c6)     This run (8e2ce63)
==========================================  ====================  ====================
Synthesized cells                           58,049                58,188
Spare cells, share of standard cells        none                  694, 1.07% placed
Utilization at placement                    54.3%                 54.5%
Setup WNS func at SS (sign-off)             +53.9 ps              +60.8 ps
Setup WNS shift at SS (sign-off)            +281.6 ps             +625.1 ps
Hold WNS at FF, both modes (sign-off)       +13.6 ps              +13.8 ps
Hold cells (records), share of cell area    4.04% (by name)       8,420, 4.67%
clk_core insertion, skew (own check)        296.2 ps, 22.0 ps     312.4 ps, 22.9 ps
SLVT share of cells                         4.98%                 4.90%
Clock-pin slew at TT                        35.2 ps               34.6 ps
Electrical check                            pass                  pass
==========================================  ====================  ====================

The hold cells by stage are 4,460 after the tree (func), 421 after the tree (shift), 2,621 at global
routing, 806 in the routed shift ECO and 112 in the routed func ECO, all found in the final DEF. The shift
setup slack moved with the scan clock balance, and its worst path was not traced.

What was not run
----------------

Only slack, electrical and clocks of the sign-off ran on this layout (out folder ``partial``). The whole
sign-off is run 016, on the same layout rebuilt at 8f1302b.
