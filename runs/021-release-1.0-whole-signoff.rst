Whole 1.0 sign-off after the shared settings
============================================

Release 1.1 split the 1.0 sign-off configuration into ``signoff/drava_trg.toml`` and the settings that both
releases share, ``signoff/drava_trg.common.toml``. The 1.0 configuration's lock, design and bench checks ran
in CI, but the whole 1.0 sign-off had not run since. This run made it, at 71738c2, in a clone of the commit
whose ``build/`` held the 1.0 layout that ``make base`` had checked against the released DEF and GDS::

  make signoff RELEASE=1.0 SIGNOFF_CORES=8

It passed in 56 minutes, with the own checks, the floorplan check and the checks of the views::

  PASS  equiv        6 of 6 items passed, 564 s
  PASS  slack        42 of 42 items passed, 1404 s
  PASS  power        5 of 5 items passed, 1841 s
  PASS  ir           2 of 2 items passed, 2695 s
  PASS  drc          3 of 3 items passed, 3014 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS drava_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The record check compared the run with the ``drava_trg`` rows of ``runs/signoff.csv``, which come from run
016, and every figure agreed. The figures are those of runs 016 and 017 to the last digit given there.

=====================================  ==================  ==================
Figure                                 Runs 016 and 017    This run
=====================================  ==================  ==================
Setup WNS func at SS, TT, FF (ps)      +60.8, +269.2,      +60.8, +269.2,
                                       +301.5              +301.5
Setup WNS shift at SS (ps)             +625.1              +625.1
Hold WNS at FF and SS (ps)             +13.8, +34.2        +13.8, +34.2
Power on the workload at SS (mW)       70.4                70.4
Static IR drop at SS                   2.15% (13.6 mV)     2.15% (13.6 mV)
Placed cells, utilization              73,656, 56.0%       73,656, 56.0%
Wire length (um)                       600,159             600,159
DRC, LVS, router violations            0, pass, 0          0, pass, 0
Bench crossings per 1,000 cycles       1,831               1,831
Clock insertion, skew (own check)      312.4, 22.9 ps      312.4, 22.9 ps
=====================================  ==================  ==================

The own checks ran with the clock check as it stood at 71738c2, before its change of a8796f9, which does not
alter its figure on the 1.0 database.
