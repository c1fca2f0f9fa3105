Release 1.1 run
===============

The release commit d9af868 was cloned afresh, with ``build/`` a new, empty
link to a folder outside the checkout, and built and judged by one command,
in the background at the pinned thread counts::

  make signoff SIGNOFF_FLAGS=--release

The command synthesized and laid out release 1.0 from the start, checked its
final DEF and GDS against those of the 1.0 sign-off, synthesized the 1.1
sources, ran the ECO, built the 1.1 views and ran the whole 1.1 sign-off under
the release bars, then the own checks, the floorplan check, the checks of the
views and the ECO layout check. It passed in one go in 58 minutes (1.0 layout, ECO and views about 14, the
sign-off under the release bars 42, then the checks)::

  base 1.0: drava_trg.def: OK
  base 1.0: drava_trg.gds: OK
  PASS  frozen       17 of 17 items passed, 588 s
  PASS  equiv        6 of 6 items passed, 606 s
  PASS  lvs          7 of 7 items passed, 866 s
  PASS  slack        42 of 42 items passed, 1370 s
  PASS  drc          3 of 3 items passed, 2498 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS drava_trg-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps
  check eco layout: PASS

The 1.1 DEF and GDS are byte for byte those of run 018, whose figures
(``runs/018-release-1.1-eco.rst``) are this run's too, and the record check
compared this run with the rows of ``drava_trg-1.1`` recorded from run 018.

The report marks the run as a release run. Its 1.0 DEF and GDS matched the
1.0 sign-off's checksums after the rebuild from synthesis, and its 1.1 DEF
(sha256 1118debd...) and GDS (51e2c250...) are those of run 018.

An earlier attempt, at the release commit before the ECO layout check joined
``make signoff``, failed when the kernel killed its sign-off for want of
memory: a second whole sign-off had been started by mistake in another folder
beside it. Its checks up to that point had passed. Nothing of it was kept, and
this run started again from an empty build folder.
