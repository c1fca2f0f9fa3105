Release run of 1.1.1 and 2.1
============================

One ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 83b764d, with ``build/`` an empty link and an
empty HOME, started at 20:00 and took 115.4 minutes (6,924 s). CI and the 2.1 chain-link report ran beside it
for part of that time. It rebuilt every layout and checked each against its hashes:

=======  =================================  ===============  ===============
Release  Check                              DEF              GDS
=======  =================================  ===============  ===============
1.0      ``eco/base-1.0.sha256``            a6eebd1e... OK   80d43beb... OK
1.1      ``eco/rev1.1/layout.sha256``       1118debd... OK   51e2c250... OK
1.1.1    ``eco/rev1.1.1/layout.sha256``     04087fb9... OK   b92ee3cf... OK
2.0      ``eco/rev2.0/layout.sha256``       7ec5fa81... OK   73b78306... OK
2.1      ``eco/rev2.1/layout.sha256``       af77b615... OK   a251a503... OK
=======  =================================  ===============  ===============

The result lines:

::

  SIGNOFF PASS drava_trg-1.1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS drava_trg-2.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: drava_trg-1.1.1: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS
  signoff: drava_trg-2.1: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS

Under the release bars the record check also passed (17 of 17 items each, against ``runs/signoff.csv``). Every
figure of both reports equals that of the whole sign-off of the same layout under the corrected bench, run
036 for 1.1.1 and run 035 for 2.1 (97 figures each, none different). The own checks read:

=================================  ====================  ====================
Own check                          1.1.1                 2.1
=================================  ====================  ====================
clk_core insertion, skew           301.6, 23.1 ps        311.3, 27.5 ps
Recorded hold cells                1,888, 125.5 um2      2,321, 160.8 um2
SLVT share of cells                5.55%                 4.18%
Floorplan check                    PASS                  PASS, 2 spare flops
                                                         put to use
Abstract and timing-model checks   PASS                  PASS
ECO layout check                   (none)                PASS
=================================  ====================  ====================

The README's figures are those of this run, with the rows of the own reports from runs 035 and 036 and
1.1.1's earlier runs on the same layouts.

What was not run
----------------

The release run reruns no own report (offsets, hold classes, chain links, cell power, model comparison).
The 2.1 chain-link report and the own test cases added after 83b764d change no layout, view or sign-off
input.
