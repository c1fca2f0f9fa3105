Release 1.1.1 under the release bars
====================================

The release commit 31a470b was cloned afresh, with ``build/`` a new, empty link to a folder outside the
checkout, and built and judged by one command, in the background at the pinned thread counts::

  make signoff SIGNOFF_FLAGS=--release

It synthesized and laid out release 1.0 from the start and checked its final DEF and GDS against those of the
1.0 sign-off, ran the 1.1 ECO and checked it against the 1.1 sign-off, laid out 1.1.1, built its views and ran
the whole 1.1.1 sign-off under the release bars, then the own checks, the floorplan check and the checks of
the views. It took 73 minutes 47 seconds, with CI running beside it for the first 17::

  base 1.0: drava_trg.def: OK
  base 1.0: drava_trg.gds: OK
  check eco layout: PASS
  eco 1.1: drava_trg.def: OK
  eco 1.1: drava_trg.gds: OK
  PASS  frozen       4 of 4 items passed, 738 s
  PASS  slack        42 of 42 items passed, 1289 s
  PASS  gatesim      24 of 24 items passed, 1492 s
  PASS  mutants      2 of 2 items passed, 2734 s
  PASS  drc          3 of 3 items passed, 2885 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS drava_trg-1.1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The netlist bench, which failed in runs 024 and 025 from seed 1, passed every run on both netlists from
seeds 1, 2 and 3 and from all ones. The 1.1.1 DEF (sha256 04087fb9...) and GDS (b92ee3cf...) are byte for
byte those of runs 024 and 025, so every layout figure is unchanged. The workload's activity moved with the
later release of the core reset, and with it the power on the workload: 70.3877 mW against 70.3852 mW
recorded, inside the record check's 2%. ``make cell-power`` and ``make hold-classes`` were run on this
run's build folder and parasitics afterwards.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 025 (2917ce8)
     - Run 027 (31a470b)
   * - Verdict under the release bars
     - FAIL, gatesim 16 of 24
     - PASS, 30 checks
   * - Setup WNS, TNS func at SS
     - +58.1 ps, 0
     - +58.1 ps, 0
   * - Setup and recovery WNS, TNS shift at SS
     - +495.9 ps, 0
     - +495.9 ps, 0
   * - Hold WNS at FF, func and shift
     - +9.7 ps
     - +9.7 ps
   * - Hold WNS at SS, func and shift
     - +28.9 ps
     - +28.9 ps
   * - Hold cells: ingest, SRAM address, scan, reset, crossing, other
     - 1,014, 46, 158, 0, 107, 563
     - 1,014, 46, 158, 0, 107, 563
   * - All recorded hold cells, share of cell area
     - 1,888, 1.19%
     - 1,888, 1.19%
   * - Cells synthesized, placed
     - 57,834, 66,374
     - 57,834, 66,374
   * - Standard-cell power at SS, hold cells' part
     - 14.536, 0.297 mW (run 024)
     - 14.538, 0.297 mW
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - Static IR drop, VDD and VSS at SS
     - 1.84%, 1.47%
     - 1.84%, 1.47%
   * - Run time
     - 81 min
     - 74 min

CI (``.ci/run`` in a fresh clone of 31a470b, empty HOME) passed in 16 minutes 47 seconds beside this run.

The power figure moved, so the ``drava_trg-1.1.1`` rows of ``runs/signoff.csv`` were renewed by ``make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` in the working checkout, started at 31a470b (the commits made while
it ran changed documents only). The change to ``tools/tools.mk`` made it lay out 1.0, 1.1 and 1.1.1 again, and it gave base and eco OK,
SIGNOFF PASS (29 passed, the record not compared) with the own checks, the floorplan check and the checks of
the views passing, in 67 minutes. Only ``power_mw`` changed in the file, from 70.3852 to 70.3877.
