Scan chain links of the 1.1 layout
==================================

Release 1.1 carries 8,420 recorded hold cells, and 6,581 of them are in the
scan-shift class when each cell is put in the class of its worst hold path
over both modes at FF (the count of run 016). This run measured why, before
anything was changed for release 1.1.1, with ``make chain-links`` at 7b118ef::

  make cts-tree
  make -j3 chain-links RELEASE=1.1 SIGNOFF_RUN=<run 019 sign-off folder>

The final database is the 1.1 layout. Its parasitics are those of the
release run 019, whose DEF is byte for byte that of run 018, and whose SS, TT
and FF SPEF files are identical (one set of RC rules). The database before
the repairs was rebuilt by ``make cts-tree``, which runs the clock-tree stage
of the flow up to its first repair; it gives the same shift-clock gap and
the same slack as the 1.0 clock-tree log. Every session reads one corner (FF)
and one mode.

Links by where their clock paths part
-------------------------------------

A link is a flop's QN driving the next flop's SI. Its two clock paths part
at the deepest net that both share. Level 5 is the clk_core root net, and
level 4 is mostly the two leaf nets that feed the engines' clock gates.

==============  ======  ==========  ==========  ============  =============
Link kind       Links   With cells  Hold cells  Before (ps)   Sign-off (ps)
==============  ======  ==========  ==========  ============  =============
Same leaf       4,839   54          54          +7.6 / +26.8  +14.3 / +26.4
Sibling leaves  975     42          42          +2.1 / +23.5  +15.3 / +23.6
Parted higher   7,603   5,678       6,477       -9.8 / +15.9  +16.9 / +28.7
All             13,417  5,774       6,573       -9.8 / +21.9  +14.3 / +27.8
==============  ======  ==========  ==========  ============  =============

Slack is the worst and the median hold slack at the SI pin at FF; both modes
give the same figures, since the two clocks share the tree from the clock
muxes down. The links that part higher number 2,970 at level 4 and 4,508 at
the root. Their skew at sign-off is +14.3 ps in the median (+25.1 worst),
almost all of it derate: the timer's OCV on the unshared part is +15.2 ps in
the median, about 1.5 times 5% of the unshared insertion, because the derated
edges also slow the slews. On a shared leaf it is +0.6 ps.

Only 34 links miss hold before any repair. The cells come from the repairs'
margins. Of the cells on links, 3,415 were added after the tree (margin
15 ps on placement estimates), 2,288 after global route (15 ps on the
global-route estimate, which raises the skew of these links: median 15.7 ps
against 14.5, worst 39.1 against 28.2), 763 and 105 after detailed route in
shift and functional mode (10 ps on the flow's own extraction).

================  ======  ==========  ======
Slack before      Links   With cells  Cells
================  ======  ==========  ======
below 0               34          34      53
0 to 10 ps         1,168       1,165   1,751
10 to 15 ps        2,216       2,215   2,402
15 to 25 ps        5,380       2,307   2,314
25 ps and more     4,619          53      53
================  ======  ==========  ======

Estimated against sign-off hold slack
-------------------------------------

The table gives the estimated hold slack less the sign-off hold slack at FF,
per endpoint of the final database (28,230 functional and 28,304 shift
endpoints). Near zero means endpoints whose estimate is 30 ps or less, which
are the ones a repair leaves at its margin.

======================  =====================  =====================  ==============
Estimate                Worst, all endpoints   Worst / 99.9%, near 0  Margin in 1.1
======================  =====================  =====================  ==============
Placement               +67.1 func, +121.6     +9.3 / +8.2 (both)     15 ps
Global route            +52.2 func, +83.8      +9.3 / +7.3 func,      15 ps
                                               +8.4 / +7.2 shift
Own extraction          +6.9 (both modes)      +3.5 / +2.8 (both)     10 ps
======================  =====================  =====================  ==============

The largest gaps lie on paths with a large slack (for example an SI fed from
a scan input port, +184.2 ps estimated and +62.6 ps at sign-off). The
global-route estimate was measured by routing the final database globally
again in the session, which is not the flow's own global route.

The margins of release 1.1.1 follow from it. A path repaired to the margin on
its estimate must still meet 0 at sign-off, so each margin covers the worst
optimism near zero slack of its estimate: 10 ps after the tree (9.3 ps),
10 ps after global route (9.3 ps), and 7 ps after detailed route, which as
the last repair covers every endpoint of both modes (6.9 ps).

Two counts of hold cells
------------------------

The flow's stage report counts 8,650 hold cells on the 1.0 and 1.1 layouts,
every instance named ``hold*`` or with an HB master. The records of the five
repairs list 8,420, all of them in the layout. The 230 more are 90 ``hold<N>``
cells that setup repair inserted (5 after the tree, 85 after global route),
130 placement input buffers resized to HB cells, 7 ``rebuffer<N>`` cells and
one slew buffer sized to HB1, and the two scan-clock delay cells. The
project's figure is the recorded 8,420: it counts what hold repair added,
which is what the target judges. Setup repair's 90 hold cells are not in it.

Not measured
------------

Nothing was measured at SS. The margins rest on the 1.1 layout, not on the
database that each repair of a new layout will see.
