Release 2.1 signed off with seed 8, its own reports, the reset-order grid and seed sweeps
=========================================================================================

The build folder was empty at the start, so ``make rev2.0-layout`` and ``make RELEASE=2.1 rev2.1-synth
rev2.1-eco`` rebuilt 2.0 and the 2.1 ECO from the sources at e046eb5, with 8 threads for the flow. The 2.0
DEF and GDS matched ``eco/rev2.0/layout.sha256`` and the 2.1 DEF and GDS ``eco/rev2.1/layout.sha256`` (DEF
af77b615..., GDS a251a503...). The ECO layout check gave the figures of run 034 again: 13 new and 20 edited
nets, +126.3 um of wire, 73,300 of 73,300 held nets identical.

Commit e046eb5 changed the random run of the 2.1 description from seed 240 to seed 8, which reaches the
ring-edge case under the corrected bench (run 034). The 2.0 description keeps seed 240 as released.

Whole 2.1 sign-off
------------------

``make signoff RELEASE=2.1 SIGNOFF_FLAGS=--record`` on e046eb5 (44 min 8 s, out folder ``full-2.1``):

::

  SIGNOFF PASS drava_trg-2.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  drava_trg-2.1: SIGNOFF PASS, own checks PASS, floorplan check FAIL, view checks PASS

The floorplan check failed on its chain count, ``14068 of 14066 scan flops chained``. It counted every
chained flop against the scan flops without the spares, so the two spare flops that the ECO linked into
chains 14 and 15 read as an excess. Commit 009de6b counts a chained spare apart, and adds
``tests/check_floorplan/unchained_flop.sh``, which takes the prefix off one unused spare flop and must see
the check fail. On 009de6b the check passes the 2.1 layout (``14066 of 14066 scan flops chained, and 2
spare flops put to use``) and the 2.0 layout as before, and the new case fails the check as it must.

The sign-off figures equal those of the first 2.1 sign-off (``runs/signoff.csv`` rows unchanged). Against
2.0, only the setup slack at TT moved, by 0.5 ps:

=========================================  =================  =================
Figure                                     2.0 (run 034)      2.1 (this run)
=========================================  =================  =================
Setup func at SS, TT, FF                   +32.9, +120.8,     +32.9, +121.3,
                                           +143.6 ps          +143.6 ps
Setup shift at SS                          +429.5 ps          +429.5 ps
Hold at FF and SS, both modes              +6.7, +27.8 ps     +6.7, +27.8 ps
Cells synthesized, at sign-off             62,067, 72,343     61,252, 72,343
Wire                                       667,037 um         667,164 um
Static IR drop, VDD and VSS                1.98%, 1.86%       1.98%, 1.86%
Power on the workload at SS                90.57 mW           90.57 mW
Crossings per 1,000 cycles, latency        1,833, 18          1,833, 18
Line and branch coverage                   98.5%, 97.6%       98.6%, 97.6%
Mutants caught, all and control            28 of 30, 20/20    29 of 30, 18/20
=========================================  =================  =================

The synthesized count is that of each description's RTL through the sign-off's own synthesis, so it
differs, while the layout is the 2.0 layout with the ECO's spare cells wired.

Mutants of 2.1: the ring-edge mutant is caught with seed 8. The drained-queue term (survivor 4) survives as
in every release. Two control mutants of the changed crossing survive: 102, ``capture`` inverted as the
load condition of ``cfg_bundle``, and 107, the core reset no longer clearing ``acknowledge``. Their
compiled mutant bench passes seeds 8 and 240 of the random run, ``test=reset_order`` and
``test=reset_domains`` as well. The control share, 90%, is above its bar of 70%. They are listed in the
README with what is known of them.

Own reports on the 2.1 layout
-----------------------------

On 009de6b and the commits after it, with the parasitics of ``full-2.1``:

* ``make offsets RELEASE=2.1`` wrote ``doc/clock_offsets_2.1.rst``: no offset is scheduled, and the class
  figures equal those of 2.0 (grant loop +46.4 ps at SS, bank address hold +6.7 ps at FF, extrema address
  +105.7 ps at SS). The report and the hold-class report needed the final DEF of the ECO, which lies in
  ``layout/`` and not in ``final/``, so both now name the release's DEF.
* ``make hold-classes RELEASE=2.1``: 2,321 hold cells, 1.44% of the cell area, by class 938, 70, 428, 2,
  192 and 691, as in 2.0. The report now reads the 2.0 repair lists for 2.1, since the ECO adds no hold
  cell. Before that change it took every instance named ``hold<N>`` and counted 2,357.
* ``make cell-power RELEASE=2.1``: standard cells 21.100 mW, the 2,321 recorded hold cells 0.344 mW.
* ``make compare-models RELEASE_A=2.0 RELEASE_B=2.1``: PASS, every pin and arc paired in 6 models, 192
  rows, 15 of them beyond 3 ps. Their causes are in *Drava-TRG integration*, section Timing model of 2.1
  against 2.0.

Reset-order grid, unit comparison and seed sweeps
-------------------------------------------------

On e046eb5:

* ``make rev2.1-reset-grid`` (200 s): 516 of 516 points pass on the 2.1 RTL, the CI subset of 7 points
  passes on the 2.1 ECO netlist, and on the 2.0 RTL 443 pass and 73 fail, as the target requires. The
  failures are the short overlaps and orders that 2.0 does not allow, for example ``bundle under test
  loaded ... but it must be dropped: committed before the bus reset entry`` and ``the power-up state
  loaded``.
* ``make rev2.1-compare`` (159 s): the 2.1 crossing against its 2.0 unit in every run of the 2.0 bench, 24
  runs in both simulators, 0 failed.
* ``make seed-sweep`` with the corrected bench: 2.1 Verilator seeds 1 to 2,000 pass (366 s) and four-state
  1 to 1,000 pass (427 s), 2.0 Verilator 1 to 2,000 pass (380 s) and four-state 1 to 1,000 pass (144 s).
  Run 034 gave 1.1's sweeps.

What was not run
----------------

The chain links and the ECO timing of 2.1 against 2.0 are in run 036. The own equivalence proof of the ECO
netlist was not run again and stays undecided.
