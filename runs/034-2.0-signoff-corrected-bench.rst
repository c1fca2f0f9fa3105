Release 2.0 signed off under the corrected testbench, and the 2.1 ECO rebuilt
=============================================================================

The build folder was empty at the start of this run, so every layout was rebuilt from the sources at
bcda80c, with 8 threads for the flow.

Layouts
-------

* ``make rev2.0-layout`` (8 min 4 s) and ``make RELEASE=1.1.1 eco rev1.1.1-layout`` (2 min 53 s) rebuilt
  1.0, 1.1, 1.1.1 and 2.0; every DEF and GDS matched its hashes (``eco/base-1.0.sha256``,
  ``eco/rev1.1/layout.sha256``, ``eco/rev1.1.1/layout.sha256``, ``eco/rev2.0/layout.sha256``).
* ``make RELEASE=2.1 rev2.1-synth rev2.1-eco rev2.1-eco-picture`` (2 min 16 s) built the 2.1 ECO on the 2.0
  final database: 13 new and 20 edited nets, 152.2 um of wire before and 278.5 um after (+126.3 um), the new
  nets on M2 and M3 alone, the listed nets changing M1 to M4 (the spare tie net ``spare_16_low_8`` routed again);
  73,300 of 73,300 held nets identical; ECO layout check PASS. The two spare flops joined chain 15 (374 flops)
  and chain 14 (913 flops). A second ECO run in another folder gave the same DEF, GDS and netlist byte for
  byte, and ``eco/rev2.1/layout.sha256`` (c621f4a) now holds them: DEF af77b615..., GDS a251a503....
  The ECO picture is ``doc/eco_2_1.png``.

Sign-off of 2.0 under the corrected bench
-----------------------------------------

``make signoff RELEASE=2.0 SIGNOFF_FLAGS=--record`` (21 min 39 s, out folder ``full-2.0``):

::

  SIGNOFF PASS drava_trg-2.0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  drava_trg-2.0: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS

Setup +32.9 ps at SS, hold +6.7 ps at FF and +27.8 ps at SS, shift +429.5 ps, IR 1.98%, 62,067 synthesized
and 72,343 placed cells: every layout figure equals run 033's. The bench figures moved with the corrected
bench: 1,833 crossings per 1,000 cycles (1,831 before), coverage 98.5% of lines and 97.6% of branches
(98.4% and 97.3%), power on the workload 90.57 mW (90.62 mW), bench 17 of 17 and gate-level 24 of 24 items.

Mutants: 28 of 30 caught (93.3%, control 20 of 20). The ring-edge mutant (bit 7 of engine 0's block in the
loss-edge compare), which seed 240 of the random run caught in run 033, survives again: the corrected bench
draws one value per statement, so seed 240 is now another test and no longer grants engine 0 at that age and
phase. The check still passes its bar (85%). A sweep of that mutant on the 2.1 sources in Verilator caught it
with 15 seeds of the first 665 (8, 16, 110, 139, 187, ...), and ``tests/mutant_cover/ring_edge.sh`` with
seed 8 catches it in both simulators while the unchanged ring passes. CI now runs that case on 2.1, and keeps
the seed-240 case on 2.0 as a listed miss that must fail. The random seed of the 2.0 and 2.1 descriptions
is still 240.

Seed sweeps of 1.1 under the corrected bench
--------------------------------------------

``scripts/seed_sweep.py`` on the 1.1 description: seeds 1 to 2,000 in Verilator at 1 ns, 2,000 pass (174 s
on 3 jobs), and seeds 1 to 1,000 in four-state simulation, 1,000 pass (92 s). Before the corrections, 1.1
failed seeds 509 and 1167 in Verilator and 745 in four-state simulation.

What was not run
----------------

The whole 2.1 sign-off of this run was stopped after the ring-edge finding, to change the description's
seed first, and was not run again; the 2.1 figures stand from the earlier whole 2.1 sign-off of 99c8120's
ECO (SIGNOFF PASS drava_trg-2.1, 29 passed, recorded in ``runs/signoff.csv`` at bcda80c), whose layout was
not kept to compare byte for byte with this one. The whole 1.1.1 sign-off under the corrected bench, the own
reports of 2.1 (offsets, hold classes, chain links, cell power, the ECO timing of 2.1 against 2.0) and the
power-up grid on this checkout were not run.
