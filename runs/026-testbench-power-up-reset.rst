Testbench power-up reset at the derived minimum
================================================

Run 024 failed only in the netlist bench runs from seed 1, because the bench's ``power_up`` held both reset
pins low together for 7 ns (6 clk_core cycles and the half cycle to the next falling edge). The request of
``u_cfg_sync`` is cleared only at an hclk edge at which both synchronized resets are asserted, and the core
must still be in reset when its request synchronizer has emptied. *Drava-TRG integration*, section Resets, now
derives the shortest overlap from the synchronizer depths, with the hclk phase at its worst and the reset-pin
and crossing bounds of 0.7 ns each: t_both = 3 T_hclk - 2 T_core + 1.7 ns, 11.7 ns at the nominal clocks.
The four hclk cycles that the guide asked before meet it.

``power_up`` and ``full_reset`` now release the core after exactly t_both from the later falling pin edge,
computed from the bench's periods: 11.772 ns with its 4.024 ns hclk, and 5.772 ns in ``commit_burst`` with
the 4 ns core clock (5be9be2). ``power_up`` held 7 ns before, and ``full_reset`` 12 to 13 clk_core cycles (48
to 52 ns at 4 ns). ``git diff d9af868 -- tb/`` shows only the two sequences, and ``eco/rev1.1/bench.patch``
applies as before.

Seed sweep
----------

``make bench-seeds`` (1ffcdfd) runs every bench run from random start states of the design, drawn from each
seed by the simulator, with the bench itself in four states. The earlier bench was swept from a worktree of
33716a4 with the same script. 1.1.1 reads the 1.1 RTL, and 1.0 its own, and both gave the same seeds::

  1.1.1, bench of 33716a4
  run                           seeds   pass   fail  early     failing seeds
  test=workload                  1-30     28      2  7         15 26
  test=reset_core               1-200    190     10  37        15 26 51 85 89 92 112 163 177 194
  test=reset_ahb                 1-30     28      2  7         15 26
  ...
  bench seeds: FAIL

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run, seeds
     - 1.1.1 before
     - 1.1.1 after
     - 1.0 before, after
   * - ``reset_core``, 1 to 200
     - 10 fail (15 26 51 85 89 92 112 163 177 194)
     - none
     - the same 10, none
   * - ``workload``, ``reset_ahb``, ``commit``, ``rearm``, ``holdoff``, ``both_edges``, 1 to 30 each
     - 2 fail in each (15 26)
     - none
     - the same, none
   * - ``latency``, ``commit_burst``, ``levels``, ``ahb``, ``random``, 1 to 30 each
     - none
     - none
     - none, none
   * - All 530 runs
     - 22 fail
     - 0 fail
     - 22, 0

Each failure misses the events of the first blocks after the first COMMIT (block 22, event
800000000002c5 in ``reset_core``), as in run 024. ``commit_burst`` held the pins low for 28 ns at its 4 ns
core clock before. Why ``latency``, ``levels``, ``ahb`` and ``random`` passed from seeds 15 and 26 before was
not traced. The sweeps took 142 s (1.1.1, 12 jobs) and 321 to 476 s (1.0, 3 jobs beside other runs).

In a copy of the bench, ``reset_core`` with the power-up overlap set to 7.4 ns failed from the same 10 of 200
seeds, and with 7.6 ns passed all of them. At the bench's hclk phase (first rising edge at 2.386 ns) the
request clears at 10.434 ns and the core synchronizer is empty after the edge at 11.5 ns, so the core must
leave reset no earlier than that edge: a rise after 7.5 ns. That is the derivation without wire and cell
delays, at that phase. The bench keeps its falling edges where they were, so the worst hclk phase is not
tested.

In 37 of the 200 ``reset_core`` runs and 7 of every 30 of the others, before and after the change, the
assertion ``u_retire.slot_overwrite`` fires at 500 ps, the first clk_core edge, while the core's reset
synchronizer still holds its random start value. The sweep counts these apart (column ``early``), because
nothing is judged before the reset has acted. It is a weakness of the frozen RTL's assertions, listed in the
README.

``make test-bench-seeds`` sets a copy's power-up overlap back to 7 ns and expects the sweep to fail; it
failed ``reset_core`` from seeds 15 and 26 of 1 to 30, and passes as a test. CI runs it.

Netlist bench
-------------

The sign-off's netlist bench, ``signoff run ... --only gatesim -j 4`` with an out folder each, ran on 5be9be2's
bench side by side for the three releases, each on its synthesized and final netlists from seeds 1, 2 and 3
and from all ones::

  drava_trg (1.0)     PASS  gatesim      24 of 24 items passed, 478 s    out gatesim-1.0
  drava_trg-1.1       PASS  gatesim      24 of 24 items passed, 502 s    out gatesim-1.1
  drava_trg-1.1.1     PASS  gatesim      24 of 24 items passed, 512 s    out gatesim-1.1.1

The eight runs of the 1.1.1 final netlist from seed 1 that ``tb/pending`` listed pass, and the row is
removed. The 1.0 and 1.1 sign-offs (runs 016, 017, 021, 018 and 019) ran the 7 ns power-up, and their
netlists pass under the corrected bench. With the new bench, the sign-off's bench, coverage and mutant checks
of 1.1 gave 17 of 17 runs, 98.4% of lines and 98.0% of branches, 29 of 30 mutants and 20 of 20 in control
logic (out folder ``ci-check``), as before.

Not run here: a bench with the falling reset edges at the worst hclk phase. The 1.7 ns of wire and cell
delays in the minimum are not simulated, since neither the RTL nor the netlist runs have delays.
