Clock-pin slew, scan clock balance and the passing sign-off
===========================================================

Run 008 failed the clocks check on clock-pin slew at TT (72.9 ps against 60 ps, 128 pins). Every slow pin sat
on one of three register leaves, each a BUFx12 that drove the clock pins of two SRAMs (banks 0 and 1, 2 and 3,
4 and 5) besides 41 to 52 flops. Each SRAM now has a leaf buffer of its own beside its clock pin, fed from the
net above its nearest register leaf (719f8cb), so no register leaf drives an SRAM.

The 107.6 ps that sign-off reported as clock skew in run 008 was not clk_core's own spread. It is the spread
of all scan_clk sinks in shift mode, where scan_clk reaches the hclk registers through the hclk tree (about
100 ps shorter) and the clk_core registers through the clk_core tree. Within each functional clock the
spread was 32 ps (clk_core) and 5 ps (hclk). Two RVT BUFx2 on scan_clk ahead of the hclk clock mux
(2b8314d) bring the hclk sinks to the clk_core arrival in shift mode. They act in shift mode only, because
functional mode holds scan_clk at 0. One buffer gave 41 ps on the routed layout, two gave the figure below.

The flow ran from synthesis (constraints and outline had changed) through the GDS, in a separate build
folder, and the result was copied into ``build/``. The whole sign-off run (``--record``, out folder
build/signoff/full2) then gave SIGNOFF PASS::

  PASS   slack        42 of 42 items passed
  PASS   clocks       13 of 13 items passed
  PASS   electrical   13 of 13 items passed
  PASS   crossings     6 of 6 items passed
  PASS   gatesim      24 of 24 items passed
  PASS   drc           3 of 3 items passed
  PASS   lvs           7 of 7 items passed
  PASS   ir            2 of 2 items passed
  SIGNOFF PASS drava_trg

====================================  ======================  ======================
Figure                                Run 008                 Run 010
====================================  ======================  ======================
Clock-pin slew at TT                  72.9 ps, 128 pins over  35.2 ps, none over
Sign-off clock skew, port skew        107.6 ps, 84.7 ps       30.4 ps, 23.3 ps
Setup WNS func at SS, TT, FF          +87.1, +250.0, +295.8   +53.9, +240.5, +288.8
Setup WNS shift at SS                 +289.1 ps               +281.6 ps
Hold WNS at FF, both modes            +14.7 ps                +13.6 ps
Static IR drop                        1.84%                   1.95% (12.3 mV)
Power on the workload at SS           70.4 mW                 70.2 mW
Placed cells, cell area               72,539, 10,781 um2      71,495, 10,704 um2
Utilization                           55.8%                   55.6%
DRC, router violations, LVS           0, 0, pass              0, 0, pass
====================================  ======================  ======================

The project's own checks pass on the same layout (``make own-checks``): clk_core insertion 296.2 ps at the
latest sink (limit 350), skew 22.0 ps over 13,072 sinks (limit 80, aim 45), hold buffers 4.04% of cell area,
SLVT 4.98% of cells, all 16 chains shifted with no wrong bit, and no unknown control output after reset.

The setup margin at SS fell from +87.1 to +53.9 ps although the functional clocks did not change. The worst
paths are data paths in ingest and the search, which points at the spread of the repair steps between runs,
and nothing was done about it. The scan clock's two delay buffers were sized from two trials, and their delay
depends on how the scan_clk input routes, so a new placement can move the shift-mode spread again. No clock
offset was needed, so the offset table and the 20 ps realization rule were not exercised. One make signoff
from a clean checkout, rebuilding this layout and running both sign-off and own checks, has not been run.
