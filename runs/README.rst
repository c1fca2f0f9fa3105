Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 10% on the SRAMs. Until the clock tree exists, clocks are ideal and hold is not measured (n/m). After it, slack is read on
extracted wires, setup at SS and hold at FF. Cell
counts exclude the ten SRAM macros and the tap cells. A record of each run is in the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS func (ps)
     - TNS func (ps)
     - WNS shift (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `001-sizing`_
     - 770420c
     - synthesis
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - 42,640 / 58,556 / 63,684 (1/2/3 engines)
     - 6,737 / 8,695 / 9,853
   * - `002-first-placement`_
     - f0e77f7
     - detailed placement
     - +45.9
     - 0
     - +542.7
     - n/m
     - none
     - n/m
     - 61,459
     - n/m
   * - `003-rate-and-stopped-stream`_
     - 300855a
     - cycle model, bench
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - 58,160 (synthesis)
     - n/m
   * - `004-placement-settings`_
     - 8261bff
     - detailed placement
     - +50.4
     - 0
     - n/m
     - n/m
     - none
     - n/m
     - about 64,000
     - n/m
   * - `005-power-straps`_
     - 80d6364
     - detailed placement
     - +32.7
     - 0
     - +632.5
     - n/m
     - none
     - n/m
     - 63,924
     - n/m
   * - `006-placement-repair-margin`_
     - 3b2c576
     - detailed placement
     - +97.0
     - 0
     - +99.8
     - n/m
     - none
     - n/m
     - 63,741
     - n/m
   * - `007-first-route`_
     - 1de35f2
     - GDS
     - +78.2
     - 0
     - +253.0
     - +15.0 (FF)
     - none
     - 0
     - 72,517
     - 10,780
   * - `008-first-signoff`_
     - 1de35f2
     - whole sign-off (FAIL)
     - +87.1
     - 0
     - +289.1
     - +14.7 (FF)
     - none
     - 0
     - 72,539
     - 10,781
   * - `009-rtl-freeze`_
     - ba3a9fb
     - RTL freeze, outline
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - 58,049 (synthesis)
     - 8,702
   * - `010-signoff-pass`_
     - 2b8314d
     - whole sign-off (PASS)
     - +53.9
     - 0
     - +281.6
     - +13.6 (FF)
     - none
     - 0
     - 71,495
     - 10,704
   * - `011-spares-and-scan-balance`_
     - 9773ae7
     - route, slack and electrical (FAIL)
     - +68.3
     - 0
     - +383.4
     - +12.3 (FF)
     - none
     - 0
     - 74,245
     - n/m
   * - `012-views`_
     - f787d4f
     - hand-off views of run 010's layout
     - +53.9
     - 0
     - +281.6
     - +13.6 (FF)
     - none
     - 0
     - 71,495
     - 10,704
   * - `013-hold-and-offsets`_
     - c551b97
     - reports on run 010's layout
     - +50.0
     - 0
     - n/m
     - +13.6 (FF)
     - n/m
     - n/m
     - 71,495
     - 10,704
   * - `014-clean-rebuild`_
     - 8c929c6
     - clean make signoff (PASS)
     - +53.9
     - 0
     - +281.6
     - +13.6 (FF)
     - none
     - 0
     - 71,495
     - 10,704
   * - `015-resume-clamp-spares-and-mux-copies`_
     - 8e2ce63
     - route; slack, electrical, clocks
     - +60.8
     - 0
     - +625.1
     - +13.8 (FF)
     - none
     - 0
     - 73,656
     - 10,870
   * - `016-release-layout-signoff`_
     - 8f1302b
     - whole sign-off (PASS), recorded
     - +60.8
     - 0
     - +625.1
     - +13.8 (FF)
     - none
     - 0
     - 73,656
     - 10,870
   * - `017-release`_
     - 4897450
     - clean make signoff, release (PASS)
     - +60.8
     - 0
     - +625.1
     - +13.8 (FF)
     - none
     - 0
     - 73,656
     - 10,870
   * - `018-release-1.1-eco`_
     - 7dc10fb
     - 1.1 ECO, nets rerouted whole, whole sign-off (PASS)
     - +60.8
     - 0
     - +625.1
     - +13.8 (FF)
     - none
     - 0
     - 73,656
     - 10,870
   * - `018-release-1.1-eco`_
     - 8a82dde
     - 1.1 ECO, M1 to M3 only, whole sign-off (PASS)
     - +60.8
     - 0
     - +625.1
     - +13.8 (FF)
     - none
     - 0
     - 73,656
     - 10,870
   * - `019-release-1.1`_
     - d9af868
     - clean make signoff of 1.1, release (PASS)
     - +60.8
     - 0
     - +625.1
     - +13.8 (FF)
     - none
     - 0
     - 73,656
     - 10,870
   * - `020-chain-link-hold`_
     - 7b118ef
     - chain links of the 1.1 layout measured
     - n/m
     - n/m
     - n/m
     - +14.3 (FF, SI pins)
     - n/m
     - n/m
     - 73,656
     - 10,870
   * - `021-release-1.0-whole-signoff`_
     - 71738c2
     - whole 1.0 sign-off again (PASS)
     - +60.8
     - 0
     - +625.1
     - +13.8 (FF)
     - none
     - 0
     - 73,656
     - 10,870
   * - `022-release-1.1.1-first-layouts`_
     - cb55874
     - 1.1.1 layouts; first sign-off stopped (FAIL frozen, electrical)
     - +34.9 (flow)
     - 0
     - +559.0 (flow)
     - +10.4 (flow)
     - none
     - n/m
     - n/m
     - n/m
   * - `023-release-1.1.1-second-layout-signoff`_
     - c5eb042
     - second 1.1.1 layout, whole sign-off (PASS), not released
     - +48.5
     - 0
     - +7,205.6
     - +10.1 (FF)
     - none
     - 0
     - 66,794
     - 10,503
   * - `024-release-1.1.1-layout-signoff`_
     - 97a4fc5
     - third and fourth 1.1.1 layouts; whole sign-off FAIL on the netlist bench from one seed (RTL cause)
     - +58.1
     - 0
     - +495.9
     - +9.7 (FF)
     - none
     - 0
     - 66,374
     - 10,520
   * - `025-release-1.1.1-clean-run`_
     - 2917ce8
     - clean make signoff of 1.1.1, release bars (FAIL on the 8 pending netlist bench runs alone)
     - +58.1
     - 0
     - +495.9
     - +9.7 (FF)
     - none
     - 0
     - 66,374
     - 10,520
   * - `026-testbench-power-up-reset`_
     - 5be9be2
     - bench with the derived minimum reset: RTL seed sweep of 1.0 and 1.1.1, netlist bench of 1.0, 1.1 and
       1.1.1 (24 of 24 items each)
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - 66,374
     - 10,520
   * - `027-release-1.1.1`_
     - 31a470b
     - clean make signoff of 1.1.1, release bars: SIGNOFF PASS, 1.0 and 1.1 rebuilt byte for byte
     - +58.1
     - 0
     - +495.9
     - +9.7 (FF)
     - none
     - 0
     - 66,374
     - 10,520

   * - `028-2.0-baseline`_
     - bc752ce
     - detailed placement, 0.8 ns
     - +86.1 (1.1 RTL), +96.3 (2.0 flow)
     - 0
     - +247.7, +274.4
     - n/m
     - n/m
     - n/m
     - 67,034, 66,408
     - n/m

   * - `029-2.0-trial-netlist`_
     - 2da3515
     - detailed placement, 0.8 ns (flow's own figures through GDS: +36.8 func, hold +10.3)
     - +78.8
     - 0
     - +522.4
     - n/m
     - n/m
     - n/m
     - 68,556
     - n/m

   * - `030-2.0-first-full-pass`_
     - 6ee218e
     - whole make signoff of 2.0: SIGNOFF FAIL on two scan-input slews and the missing record row
     - +48.2
     - 0
     - +544.8 (recovery)
     - +10.2 (FF)
     - n/m
     - 0
     - 70,859
     - 11,146

   * - `031-2.0-signoff`_
     - 38f04f5
     - whole make signoff of 2.0 with --record: SIGNOFF PASS, own checks, floorplan and view checks PASS
     - +32.9
     - 0
     - +429.5 (recovery)
     - +6.7 (FF)
     - none
     - 0
     - 72,343
     - 11,182

   * - `032-2.0-closure-reports`_
     - 8bfd609
     - reports on run 031's layout; trial layout with the setup repairs barred from hold delay cells (withdrawn)
     - +32.9 (trial +18.5)
     - 0
     - +429.5 (trial +460.1)
     - +6.7 (FF; trial +11.0)
     - none
     - 0
     - 72,343 (trial 72,159)
     - 11,182

   * - `033-release-2.0-and-1.1.1`_
     - 8986d74
     - clean make signoff --release of both grades: SIGNOFF PASS for 1.1.1 and 2.0, own checks, floorplan and view checks PASS
     - +32.9 (2.0), +58.1 (1.1.1)
     - 0
     - +429.5, +495.9
     - +6.7, +9.7 (FF)
     - none
     - 0
     - 72,343, 66,374
     - 11,182, 10,520
   * - `034-2.0-signoff-corrected-bench`_
     - bcda80c
     - whole 2.0 sign-off under the corrected bench: SIGNOFF PASS, own, floorplan and view checks PASS; 2.1 ECO rebuilt byte for byte twice
     - +32.9
     - 0
     - +429.5
     - +6.7 (FF)
     - none
     - 0
     - 72,343
     - 11,182
   * - `035-2.1-signoff-and-reset-grid`_
     - e046eb5
     - whole 2.1 sign-off with seed 8: SIGNOFF PASS, own and view checks PASS (floorplan check passed after 009de6b); own reports; reset grid, unit comparison and seed sweeps of 2.0 and 2.1
     - +32.9
     - 0
     - +429.5
     - +6.7 (FF)
     - none
     - 0
     - 72,343
     - 11,182
   * - `036-1.1.1-signoff-corrected-bench`_
     - 009de6b
     - whole 1.1.1 sign-off under the corrected bench: SIGNOFF PASS, own, floorplan and view checks PASS; 2.1 chain links and ECO timing against 2.0
     - +58.1
     - 0
     - +495.9
     - +9.7 (FF)
     - none
     - 0
     - 66,374
     - 10,520
   * - `037-release-2.1-and-1.1.1`_
     - 83b764d
     - clean make signoff --release of both hand-offs: SIGNOFF PASS for 1.1.1 and 2.1, own checks, floorplan and view checks PASS; 1.0, 1.1, 1.1.1, 2.0 and 2.1 byte for byte
     - +32.9 (2.1), +58.1 (1.1.1)
     - 0
     - +429.5, +495.9
     - +6.7, +9.7 (FF)
     - none
     - 0
     - 72,343, 66,374
     - 11,182, 10,520
   * - `038-releases-1.2-and-2.2`_
     - 6cda60e
     - new layouts of 1.2 and 2.2 with the catch-up change; whole sign-offs: SIGNOFF PASS for 2.2, SIGNOFF FAIL for 1.2 on the slew of four scan nets
     - +41.5 (2.2), +71.3 (1.2)
     - 0
     - +382.7, +543.3
     - +10.3, +10.1 (FF)
     - none
     - 0
     - 70,370, 67,053
     - 11,066, 10,494
   * - `039-release-1.2-slew-eco`_
     - e6f3b0c
     - slew ECO on the routed 1.2 layout, 12 repeaters on 11 scan_in nets; whole sign-off: SIGNOFF PASS for 1.2, own, floorplan and view checks PASS; own reports of 1.2; reset-order grid on 2.2
     - +71.3
     - 0
     - +543.3
     - +10.1 (FF)
     - none
     - 0
     - 67,065
     - 10,496

.. _001-sizing: 001-sizing.rst
.. _002-first-placement: 002-first-placement.rst
.. _003-rate-and-stopped-stream: 003-rate-and-stopped-stream.rst
.. _004-placement-settings: 004-placement-settings.rst
.. _005-power-straps: 005-power-straps.rst
.. _006-placement-repair-margin: 006-placement-repair-margin.rst
.. _007-first-route: 007-first-route.rst
.. _008-first-signoff: 008-first-signoff.rst
.. _009-rtl-freeze: 009-rtl-freeze.rst
.. _010-signoff-pass: 010-signoff-pass.rst
.. _011-spares-and-scan-balance: 011-spares-and-scan-balance.rst
.. _012-views: 012-views.rst
.. _013-hold-and-offsets: 013-hold-and-offsets.rst
.. _014-clean-rebuild: 014-clean-rebuild.rst
.. _015-resume-clamp-spares-and-mux-copies: 015-resume-clamp-spares-and-mux-copies.rst
.. _016-release-layout-signoff: 016-release-layout-signoff.rst
.. _017-release: 017-release.rst
.. _018-release-1.1-eco: 018-release-1.1-eco.rst
.. _019-release-1.1: 019-release-1.1.rst
.. _020-chain-link-hold: 020-chain-link-hold.rst
.. _021-release-1.0-whole-signoff: 021-release-1.0-whole-signoff.rst
.. _022-release-1.1.1-first-layouts: 022-release-1.1.1-first-layouts.rst
.. _023-release-1.1.1-second-layout-signoff: 023-release-1.1.1-second-layout-signoff.rst
.. _024-release-1.1.1-layout-signoff: 024-release-1.1.1-layout-signoff.rst
.. _025-release-1.1.1-clean-run: 025-release-1.1.1-clean-run.rst
.. _026-testbench-power-up-reset: 026-testbench-power-up-reset.rst
.. _027-release-1.1.1: 027-release-1.1.1.rst
.. _028-2.0-baseline: 028-2.0-baseline.rst
.. _029-2.0-trial-netlist: 029-2.0-trial-netlist.rst
.. _030-2.0-first-full-pass: 030-2.0-first-full-pass.rst
.. _031-2.0-signoff: 031-2.0-signoff.rst
.. _032-2.0-closure-reports: 032-2.0-closure-reports.rst
.. _033-release-2.0-and-1.1.1: 033-release-2.0-and-1.1.1.rst
.. _034-2.0-signoff-corrected-bench: 034-2.0-signoff-corrected-bench.rst
.. _035-2.1-signoff-and-reset-grid: 035-2.1-signoff-and-reset-grid.rst
.. _036-1.1.1-signoff-corrected-bench: 036-1.1.1-signoff-corrected-bench.rst
.. _037-release-2.1-and-1.1.1: 037-release-2.1-and-1.1.1.rst
.. _038-releases-1.2-and-2.2: 038-releases-1.2-and-2.2.rst
.. _039-release-1.2-slew-eco: 039-release-1.2-slew-eco.rst
