Setup repair margin at placement
================================

Repair at placement now aims at 60 ps of setup slack (3b2c576), to leave room for the clock tree's skew before
the tree exists. From a clean build folder, make gives:

==========  ========  ====  =======  ===========  =====  ==========================
Mode        WNS (ps)  TNS   Cells    Utilization  SLVT   Global route
==========  ========  ====  =======  ===========  =====  ==========================
func        +97.0     0     63,741   54.3%        4.5%   14.5% of tracks, no overflow
shift       +99.8     0
==========  ========  ====  =======  ===========  =====  ==========================

The worst func paths are in retirement: u_retire.head_select to u_retire.hold_index, and the reciprocal
multiply to the event word (+98 ps). The worst shift path is the reset bound from rst_core_n to the second
asynchronous stage of the core's reset synchronizer, which uses 600 of its 700 ps, because the synchronizer sits
at (94, 152) um while the pin enters at the southwest corner. The floorplan check passed all seven of its checks
on the placed DEF, and the placed netlist was proved equal to the RTL.
