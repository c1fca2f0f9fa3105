==========================================
Drava-TRG release 1.1, metal-only change
==========================================

Release 1.1 adds one read-only register, REVISION at 0x01C with the value
0x0000_0101, so that software can tell the block's release. It is made in the
metal layers alone, on the routed layout of release 1.0, so that the 1.0 base
masks stay in use.

Request
=======

Release 1.0 maps seven registers from 0x000 to 0x018 and answers every other
offset with the two-cycle ERROR response. Release 1.1 must return
0x0000_0101 with OKAY and no wait state on a word read of 0x01C, accept and
ignore a word write there, and change nothing else: a non-word access to
0x01C and every unmapped offset (0x020 among them) still get ERROR, and read
data stays 0 outside an OKAY read data phase. *Drava-TRG interface*, sections
Register map and Revisions, gives the register and the revision table.

RTL and testbench
=================

``rtl/`` and ``tb/`` stay the 1.0 sources, so that make still rebuilds the
1.0 layout from them. The 1.1 changes are patches in ``eco/rev1.1/``, which
``make rev1.1-sources`` applies to a copy in ``build/rev1.1/src/``:

===========================  ===================================================
Patch                        Change
===========================  ===================================================
``rtl.patch``                ``trg_regs.sv``: 0x01C joins the mapped set, and
                             its read data is the REVISION constant
``bench.patch``              the AHB run reads, writes and reads back REVISION,
                             parks HADDR on 0x01C through idle cycles, refuses
                             byte and halfword accesses to it, reads 0x020 and
                             0x01E, and reads REVISION first after a bus reset.
                             HRDATA is checked in every cycle outside an OKAY
                             read data phase.
===========================  ===================================================

``eco/rev1.1/design.json`` names the patched copy, so the sign-off's rtl,
bench, gate-level, coverage and mutant checks of 1.1 read the 1.1 sources.
The 1.1 RTL is synthesized (``make rev1.1-synth``) only to give the reference
that the patched netlist is proved equal to.

Patch
=====

Resynthesized, the mapped set of 1.1 is simply "address bits 11:5 and 1:0
zero". The 1.0 netlist builds it from seven decodes ORed into one mapped term,
which feeds the error logic through one inverter, and it reads the data of
each bit under the OKAY-read qualifier. The patch adds the 0x01C decode from
the existing partial decodes, ORs it into the mapped term where that term
leaves the decode, and ORs the qualified select into read data bits 0 and 8
ahead of their output buffers (``eco/rev1.1/patch.tcl``):

==============  ======  ==========================================  =================================
Net             Gate    Inputs                                      Function
==============  ======  ==========================================  =================================
rev_addr_32     NOR2    address bits 3 and 2, inverted              bits 3:2 both 1
rev_high_n      NAND2   decodes of bits 11:8 zero and of bit 4       not bits 11:4 equal 0x01
                        with bits 7:5 zero
rev_low_n       NAND2   decode of bits 1:0 zero, rev_addr_32        not bits 3:0 equal 0xC
rev_select      NOR2    rev_high_n, rev_low_n                       address 0x01C
rev_unmapped    NOR2    mapped term, rev_select                     replaces the inverter into the
                                                                    error logic
rev_read_n      NAND2   OKAY-read qualifier, rev_select             not an OKAY read of REVISION
rev_data0_n     INV     read data bit 0                             inverted bit 0
rev_data0       NAND2   rev_read_n, rev_data0_n                     bit 0 or REVISION bit 0, into
                                                                    the output buffer
rev_data8_n     INV     read data bit 8                             inverted bit 8
rev_data8       NAND2   rev_read_n, rev_data8_n                     bit 8 or REVISION bit 8, into
                                                                    the output buffer
==============  ======  ==========================================  =================================

The patch file names each 1.0 net that it taps together with the cell that
drives it, and the edit stops if any of them differs, since the patch is only
valid on the 1.0 netlist. The inverter that fed the error logic is left in
place with no load.

Spare cells
===========

The edit takes the spare group nearest the cells that the patch connects,
group 15 beside the AHB slave, 7.8 um away, and for each gate the nearest
free spare of its type:

=======================  ========  ============  ==============================
Spare                    Type      Drives        Distance to the cells it joins
=======================  ========  ============  ==============================
spare_15_nor2x1_6        NOR2x1    rev_addr_32   5.9 um
spare_15_nand2x1_0       NAND2x1   rev_high_n    8.4 um
spare_15_nand2x1_1       NAND2x1   rev_low_n     6.2 um
spare_15_nor2x1_7        NOR2x1    rev_select    2.5 um
spare_15_nor2x1_0        NOR2x1    rev_unmapped  6.7 um
spare_15_nand2x1_2       NAND2x1   rev_read_n    4.4 um
spare_15_invx2_0         INVx2     rev_data0_n   4.8 um
spare_15_nand2x1_3       NAND2x1   rev_data0     4.1 um
spare_15_invx2_3         INVx2     rev_data8_n   9.4 um
spare_15_nand2x1_4       NAND2x1   rev_data8     5.2 um
=======================  ========  ============  ==============================

Left in group 15: 6 INVx2, 3 NAND2x1, 5 NOR2x1, 1 AO22x1, 4 BUFx2, 2 BUFx4 and
8 scan flops. The other 15 groups are untouched.

Layout
======

No cell is added, removed, moved or resized, and no wire of 1.0 is moved.
``make eco`` runs the stage from the 1.0 final database in about five
minutes, once ``make base`` has shown that database byte for byte that of the
1.0 sign-off:

#. The edit session checks the tapped nets, rewires the spares and writes the
   edited DEF with a list of the 52 pin moves (``flow/eco_edit.tcl``). The 15
   existing nets that gain or lose a pin keep their wiring.
#. The trim walks each net that lost a pin back from that pin and removes
   only the paths that served it alone, on M1 to M3 (``scripts/eco_trim.py``).
   The read-data branches of bits 0 and 8 climb to M4 on their way to the
   output buffers, so each is kept whole and handed, with the buffer's pin,
   to the new net that drives it. For each net that gained a pin, the trim
   picks the nearest kept M2 or M3 wire for the new branch to join.
#. A routing session reads the trimmed DEF, turns every other net's wiring
   into special wiring, which the router never moves, and routes the 10 new
   nets and the 9 branches on M2 and M3 (``flow/eco_route.tcl``).
#. The splice appends that wiring to the trimmed DEF (``scripts/eco_splice.py``).
#. The finish session reads the result, checks placement, routing
   violations, antennas and opens, and writes the database and netlist
   (``flow/eco_finish.tcl``). The GDS is streamed as for 1.0.

``make check-eco-layout`` then proves that the via rules and non-default
rules that draw below V3, the power grid and the wiring of all 74,677 other
nets on V0 to M3 equal those of 1.0, that each of the 15 edited nets lost
exactly the paths that the trim removed or handed over and kept the rest,
and that the listed nets changed no layer from V3 up. The cells, the pins
and every layer from V3 up are left to the sign-off's frozen check, which
compares them with the 1.0 final DEF; the ECO layout check no longer repeats
that (a8796f9). ``make test-check-eco-layout`` runs its five failing cases
in ``tests/check_eco_layout/``: a held net's M2 wire moved by a track, an
edited net's M4 wire dropped, an edited net's M2 wire dropped that the trim
did not report, a handed path lost and a pin left where it was.

================================  ============================================
Item                              Result
================================  ============================================
Nets with new wiring              25: 10 new, 15 edited (7 gain a pin, 2 gain
                                  one and lose one, 6 lose pins, among them
                                  5 tie nets)
Wire of those nets                71.7 um in 1.0, 199.6 um in 1.1
Paths removed by the trim         65, on M1 to M3
Paths handed over                 16, to rev_data0 and rev_data8, among them
                                  2.5 um of M4 and four VIA34
Layers changed                    M1, V1, M2, V2, M3
Layers unchanged                  V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8,
                                  M9
Routing violations, opens         0, 0
================================  ============================================

The tie net ``spare_15_low_1`` and the net ``_018724_`` lost every load and
keep no wire. Their drivers, a tie cell and the inverter that used to feed
the error logic, stay in place with their outputs open.

.. image:: eco_1_1.png
   :width: 800
   :alt: ECO area beside the AHB slave with the wires of the 25 changed nets

The ECO area, drawn by ``make eco-picture`` (``flow/picture_eco.tcl``) from
the 1.1 DEF of run 018 with only the wires of the 25 changed nets: M2 runs
east-west and M3 north-south. The spare group lies right of centre and the
AHB decode left of it.

Checks and figures
==================

The whole sign-off of 1.1 (``make signoff``, configuration
``signoff/drava_trg-1.1.toml``, run 018 at 8a82dde) passed every check, and
the own checks, the floorplan check and the checks of the views passed on
the ECO database. The equivalence check proved the patched netlist equal to
the synthesized 1.1 RTL, and the bench passed on the 1.1 RTL and, from three
random starts and from all ones, on that netlist and the patched one. The frozen check
held the base layers, pins, pin order, outline and clock tree, and every
layer from V3 to M9, to the 1.0 DEF.

==========================================  ==================================
Figure (run 018)                            Value
==========================================  ==================================
Setup WNS func at SS, TT, FF                +60.8, +269.2, +301.5 ps, as 1.0
Setup WNS shift at SS                       +625.1 ps, as 1.0
Hold WNS at FF and SS, both modes           +13.8, +34.2 ps, as 1.0
AHB read data through the new logic, func   +971.9 ps setup at SS (1.0:
                                            +1,125.7), +104.3 ps hold at FF
Largest change on other endpoints           2.0 ps setup, 1.0 ps hold
Cells added, removed, resized, moved        0, 0, 0, 0
nets_rerouted                               25
DRC, LVS, router violations                 0, pass, 0
Static IR drop at SS, power                 2.15%, 70.4 mW, as 1.0
==========================================  ==================================

``make eco-timing`` gives every endpoint before and after, and
``runs/018-release-1.1-eco.rst`` the record of both runs.
