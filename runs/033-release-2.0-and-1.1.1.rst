Release run of both grades
==========================

One ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of the release commit 8986d74, with the build
folder linked to an empty folder, signed off both hand-offs, 1.1.1 and then 2.0. It took 6,101 s (101.7
minutes) on 8 threads for the flow and 8 sign-off jobs. It rebuilt every layout from the sources and ended:

::

  signoff: results
  signoff: drava_trg-1.1.1: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS
  signoff: drava_trg-2.0: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS
  exit 0

The layouts came out byte for byte as released, and 2.0 as judged by run 031:

=======  ===========================  ===========================  ======================================
Release  DEF sha256                   GDS sha256                   Checked by
=======  ===========================  ===========================  ======================================
1.0      a6eebd1ede2dcfe9...          80d43beba029a5b7...          ``eco/base-1.0.sha256``
1.1      1118debd44e8abe4...          51e2c2509346572d...          ``eco/rev1.1/layout.sha256`` and the
                                                                   ECO layout check
1.1.1    04087fb9491ee759...          b92ee3cfabebd8bc...          ``eco/rev1.1.1/layout.sha256``
2.0      7ec5fa8176e70144...          73b783068ec87e33...          run 031's files, now
                                                                   ``eco/rev2.0/layout.sha256``
=======  ===========================  ===========================  ======================================

The sign-off's verdicts under the release bars:

::

  SIGNOFF PASS drava_trg-1.1.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS drava_trg-2.0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  goals        4 of 4 items passed    (2.0: 1831 >= 1800, 18 <= 20, die 44450 within 44449 to 44450)
  PASS  mutants      2 of 2 items passed    (2.0: 29 of 30 caught, 96.7%; control 20 of 20)
  PASS  record       17 of 17 items passed  (both: every recorded figure within 2%)

The lock check is not applicable in a clone outside the project folder, which has no lock to compare. In the
project the 2.0 lock check passed (``signoff run --only lock``, 3 of 3 items), with the frozen outline in the
limits as a goal.

Figures
-------

Every figure equals that of the earlier run of the same layout: run 024 (the power, run 027) for 1.1.1 and
run 031 for 2.0, which the README gives. For 2.0: setup +32.9 ps at SS (TNS 0), hold +6.7 ps at FF and
+27.8 ps at SS, shift +429.5 ps, insertion 311.3 ps and skew 27.5 ps (own check), IR 1.98%, power 90.6 mW,
62,067 synthesized and 72,343 placed cells, 11,182.5 um2 of cell area, die 44,449.6 um2, latency 18 cycles,
1,831 crossings per 1,000 cycles, coverage 98.4% lines and 97.3% branches. For 1.1.1: setup +58.1 ps, hold
+9.7 ps at FF, shift +495.9 ps, insertion 301.6 ps, skew 23.1 ps, IR 1.84%, power 70.4 mW, 57,834 and 66,374
cells, latency 17 cycles, 1,831 crossings.

What changed against run 031 is the 2.0 random run, now seed 240. The ring's mutant of run 031 (bit 7 of
engine 0's block in the loss-edge compare) is caught, so 29 of 30 mutants are caught. The survivor is the
queue term of the search's drained, as in 1.1.1, which the assertion ``drained_queue`` covers.

What was not run
----------------

The release run reruns no own report: the offset tables, hold classes, chain links, cell power and the rate
loops of 2.0 come from run 032 on the same layout, and the 1.1.1 offset table from its released layout. The
timing-model comparison of 2.0 against 1.1.1 still fails on 66 shift-mode arcs (run 032), as that of 1.1.1
against 1.1 does on 68 (run 024). Neither is part of the sign-off, and after this run both were listed in
``signoff/pending`` with their cause. A probe of random seeds outside the description (1 to 2,000 in Verilator, 1 to 1,000 in
four-state simulation) found failing seeds on 2.0 and 1.1 alike. Seed 341 at 0.8 ns fails because the locked
bench rounds its own hclk phase wrongly in its falling-edge test and drives the CTRL write of its eleventh
commit after a rising edge, so the block never takes it while the bench records it as armed. With the
configuration that the block received, every event matches the model. Seeds 813, 509 and 1167 appear to end
the drain while a sparse catch-up scan still runs, which was not confirmed. The bench is locked, so neither
is fixed.
