Clean run of 1.1.1 under the release bars
=========================================

Commit 2917ce8 was cloned afresh, with ``build/`` a new, empty link to a folder outside the checkout, and
built and judged by one command, in the background at the pinned thread counts::

  make signoff SIGNOFF_FLAGS=--release

It synthesized and laid out release 1.0 from the start, checked its final DEF and GDS against those of the
1.0 sign-off, ran the 1.1 ECO and checked its DEF and GDS against those of the 1.1 sign-off, laid out 1.1.1,
built its views and ran the whole 1.1.1 sign-off under the release bars, then the own checks, the floorplan
check and the checks of the views. It took 81 minutes (layouts and views 32, the sign-off 46, then the
checks)::

  base 1.0: drava_trg.def: OK
  base 1.0: drava_trg.gds: OK
  eco 1.1: drava_trg.def: OK
  eco 1.1: drava_trg.gds: OK
  PASS  frozen       4 of 4 items passed, 651 s
  PASS  slack        42 of 42 items passed, 1187 s
  FAIL  gatesim      16 of 24 items passed, 1810 s
  PASS  drc          3 of 3 items passed, 2755 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL drava_trg-1.1.1 (not signed off): 29 passed; failed: gatesim; not applicable: antenna,
  rebuilt, levels, faults
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The only failure is the one that ``tb/pending`` lists: the eight bench runs on the final netlist from seed 1,
with the same missing events as in run 024. Under the release bars an open item fails. The 1.1.1 DEF (sha256
04087fb9...) and GDS (b92ee3cf...) are byte for byte those of run 024, and the record check compared this
run with the ``drava_trg-1.1.1`` rows that run 024 wrote, so the figures of run 024 are this run's too.

CI (``.ci/run`` in a fresh clone of the same commit, empty HOME) passed in 19 minutes 37 seconds while this
run was going on beside it.
