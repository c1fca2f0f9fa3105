First whole sign-off run
========================

One whole sign-off run (``signoff run signoff/drava_trg.toml -j 8``) on the routed layout of run 007, with the
tree of commit 1de35f2 and the working-tree testbench of that hour. Verdict: SIGNOFF FAIL. Every timing,
layout and deck check passed, and the failures are in the list below.

::

  PASS   slack        42 of 42 items passed
  PASS   drc           3 of 3 items passed
  PASS   lvs           7 of 7 items passed
  PASS   ir            2 of 2 items passed
  PASS   coverage      3 of 3 items passed
  FAIL   clocks       11 of 13 items passed
         slew/func/TT | 72.941 ps (at most 60), u_ring.bank_we[1]$_SDFF_PP0_/CLK; 128 of 13439 pins over
  FAIL   electrical   11 of 13 items passed
         slew/func/SS | 2 pins over; worst u_clock_mux_core.u_mux/A2 0.3955 ns (at most 0.32)
  FAIL   gatesim      22 of 24 items passed
         synth/test=commit | fails from seed1, seed2, seed3, ones: watchdog
  FAIL   crossings     1 of 2 items passed
         unlisted/func | 92 crossings with no [[crossing]] entry
  FAIL   exceptions    2 of 3 items passed
         reasons | set_max_delay at constraints/func.sdc:67 has no reason
  FAIL   mutants       2 of 3 items passed
         pending/all | nothing fails under the pending row drava_trg:mutants:all: remove the row
  ERROR  record        0 of 1 items passed

======================================  ===================================
Figure                                  Value
======================================  ===================================
Setup WNS at SS, func and shift         +87.1 ps, +289.1 ps
Setup WNS at FF, func                   +295.8 ps
Hold WNS at FF and SS                   +14.7 ps, +36.1 ps (both modes)
clk_core mean arrival at SS, TT, FF     268.4, 210.8, 180.7 ps
Port skew                               84.7 ps
Power at SS on the workload             70.4 mW (55.8 mW in the SRAMs)
Static IR drop                          1.84% (11.6 mV)
DRC, router violations, LVS             0, 0, pass
Placed cells, cell area, utilization    72,539, 10,781 um2, 55.8%
Line and branch coverage                98.1%, 97.4%
Mutants, all and control logic          96.7%, 100%
Crossings per 1,000 cycles, latency     1,831, 17 cycles
======================================  ===================================

Causes and fixes. The clock-pin slew is on the SRAM leaves, where the two clock pins of a bank pair hang on one
register leaf. The core clock mux was moved about 190 um toward its sinks by the tree builder while its select
inverter stayed behind, so the inverter now stays beside its mux (7cc954a). The crossings had no entries yet,
and the second crossing bound had no comment of its own (both in 8288021 and 7984526). The gate-level commit
run repeated a sweep of commits without end: it passes from a start of zeros on the RTL but not from the random
starts of the netlist runs, which points at a bench variable that depends on its start value. The mutant row
was left from before the bench caught the survivors. The project's own clock check (4dae854) read 310.0 ps of
insertion and 36.9 ps of skew on this layout, against limits of 350 and 80 ps.
