Release 1.1 ECO and its sign-off
================================

The REVISION register was added to the 1.0 final layout by the scripted
metal-only stage (``make eco``) and the 1.1 layout was signed off under its
own configuration, ``drava_trg-1.1``, twice. The first ECO rerouted every net
whose pins changed, whole. The second keeps those nets' 1.0 wiring, trims
the branches to lost pins and routes only branches to new pins, so that four
fewer layers change. Both were built in ``build/`` beside the 1.0 layout of
run 016, whose DEF and GDS ``make base`` showed byte for byte those of the
1.0 sign-off.

First ECO, commit 7dc10fb
-------------------------

The 25 nets whose pins changed were routed whole on M2 and M3 with every
other net held. Their old wires on M4 and M5 went with them, so the frozen
check could name only V5 to M9. The whole sign-off passed (``make signoff``,
out folder ``full-1.1``)::

  PASS  frozen       13 of 13 items passed, 640 s
  PASS  slack        42 of 42 items passed, 1320 s
  PASS  drc           3 of 3 items passed, 2776 s
  SIGNOFF PASS drava_trg-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

Second ECO, commit 8a82dde
--------------------------

The 15 existing nets keep their wiring. Eight of them lose pins and are
trimmed back on M1 to M3 (65 paths), and nine gain a pin. The read-data branches of bits 0 and 8
climb to M4, so they were handed whole, with the output buffer's pin, to
``rev_data0`` and ``rev_data8`` (16 paths, 2.5 um of M4). The 10 new nets and
9 branches to gained pins were routed on M2 and M3. The frozen check now names
every layer from V3 up. The whole sign-off ran with ``--record`` (8 jobs, 46
minutes), and the own checks and the checks of the views ran on the ECO
database::

  PASS  equiv        6 of 6 items passed, 544 s
  PASS  frozen       17 of 17 items passed, 698 s
  PASS  lvs          7 of 7 items passed, 989 s
  PASS  slack        42 of 42 items passed, 1328 s
  PASS  gatesim      24 of 24 items passed, 1909 s
  PASS  drc           3 of 3 items passed, 2742 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS drava_trg-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The rows of ``drava_trg-1.1`` in ``runs/signoff.csv`` come from this run,
beside the unchanged rows of ``drava_trg``.

==================================  ==================  ==================  ==================
Figure                              1.0 (run 016)       First ECO           Second ECO
==================================  ==================  ==================  ==================
Layers changed from 1.0             none                M1 to M5, V1 to V4  M1, V1, M2, V2, M3
Frozen layers                       none                V5 to M9            V3 to M9
nets_rerouted                       none                25                  25
Wire of those nets                  71.7 um             179.4 um            199.6 um
Cells added, removed, moved         none                0, 0, 0             0, 0, 0
Setup WNS func at SS, TT, FF (ps)   +60.8, +269.2,      same                same
                                    +301.5
Setup WNS shift at SS (ps)          +625.1              same                same
Hold WNS at FF, SS (ps)             +13.8, +34.2        same                same
Static IR drop at SS                2.15%               2.15%               2.15%
Power on the workload               70.4 mW             70.4 mW             70.4 mW
Wire length                         600,159 um          600,267 um          600,287 um
DRC, LVS, router violations         0, pass, 0          0, pass, 0          0, pass, 0
Coverage, lines and branches        98.4%, 98.0%        98.4%, 98.0%        98.4%, 98.0%
Mutants, all and control            29 of 30, 19 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
==================================  ==================  ==================  ==================

Timing through the new logic
----------------------------

``make eco-timing`` timed every endpoint of the 1.0 layout and of the second
ECO with the parasitics of each one's whole sign-off run (1.0: run 016, out
folder ``full``; 1.1: this run), setup at SS and hold at FF, in ps:

==================================  ===============  ===============  ===============  ===============
Endpoint                            Setup func, 1.0  Setup func, 1.1  Hold func, 1.0   Hold func, 1.1
==================================  ===============  ===============  ===============  ===============
ahb_hrdata[0]                       +1172.3          +1019.1          +82.0            +105.2
ahb_hrdata[8]                       +1125.7          +971.9           +75.8            +104.3
ahb_hresp                           +1295.6          +1227.6          +69.2            +69.5
ahb_hreadyout                       +1348.3          +1280.5          +70.5            +70.9
error_second (second ERROR cycle)   +3355.0          +3281.9          +66.0            +66.2
==================================  ===============  ===============  ===============  ===============

Every read-data bit passes the new mapped term through the OKAY-read
qualifier, so the other 30 bits lost up to 81.8 ps of setup too (ahb_hrdata[2]
+1171.8 to +1089.9 ps). In shift mode the same paths lost up to 94.0 ps of
their 7 ns. Hold rose by up to 7.5 ps behind the edited nets (the scan input of
``u_regs.shadow[41]``, on the address bit 3 output that gained a branch). The
largest change on the 28,152 endpoints that no changed net reaches was 2.0 ps
of setup (``u_ahb.access_write`` D, +1333.6 to +1331.5 ps) and 1.0 ps of hold.
The new wires couple to held nets beside them, and 284 held nets changed
their extracted capacitance by up to 0.33 fF in the first ECO. The worst
slack of each mode and corner is unchanged: func +55.4 ps setup and +13.8 ps
hold in this report's timing, which reads a few ps below the sign-off's
setup figure.

Notes
-----

* The views of 1.1 come from the ECO database, which is read from the spliced
  DEF. The own clock check extracts its own parasitics and reads a latest
  clk_core sink of 301.7 ps on it, against 312.4 ps on the 1.0 database. A
  database read from the 1.0 DEF also gives 301.7 ps, so the difference comes
  from reading the layout from DEF, not from the ECO, and the sign-off's clock
  arrivals of the two layouts agree within 0.01 ps. The skew is 22.9 ps on
  all three.
* The abstract of 1.1 has the same pins and shapes as that of 1.0. Only the
  order of the two supply pins in the file differs.
* No drawn mutant lies in the REVISION logic.
