Release 1.1.1 signed off under the corrected testbench, and the 2.1 chain links and ECO timing
==============================================================================================

Whole 1.1.1 sign-off
--------------------

``make signoff RELEASE=1.1.1 SIGNOFF_FLAGS=--record`` on 009de6b, with the 1.1.1 layout rebuilt at the start
of run 035 and checked against ``eco/rev1.1.1/layout.sha256`` (about 46 minutes, beside other runs, out
folder ``full-1.1.1``):

::

  SIGNOFF PASS drava_trg-1.1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  drava_trg-1.1.1: SIGNOFF PASS, own checks PASS, floorplan check PASS, view checks PASS

Every layout figure equals run 033's: setup +58.1 ps at SS, hold +9.7 ps at FF and +28.9 ps at SS, shift
+495.9 ps, IR 1.84%, 57,834 synthesized and 66,374 placed cells, 598,187 um of wire. The bench figures
moved with the corrected bench:

=======================================  ==================  ==================
Figure                                   Run 033             This run
=======================================  ==================  ==================
Crossings per 1,000 cycles, latency      1,831, 17           1,831, 17
Line and branch coverage                 98.4%, 98.0%        98.1%, 97.7%
Mutants caught, all and control          29 of 30, 100%      29 of 30, 100%
Power on the workload at SS              70.39 mW            70.36 mW
=======================================  ==================  ==================

The one surviving mutant is the queue term of the search's ``drained``, as before. The power row of
``runs/signoff.csv`` is renewed to 70.3639 mW. Release 1.1.1 keeps the overlap rule, so its description
has no ``test=reset_order`` run, which it would fail by design.

Chain links of 2.1
------------------

``make chain-links RELEASE=2.1`` first stopped in its first session: the database before the repairs is the
2.0 tree, on which the two spare flops that the ECO linked are not yet in chain 14, so the traced chain was
one flop shorter than the 2.1 chain list, and the report joined every session on the same links. The tree
sessions now read the 2.0 chain list, and the report takes each flop linked after the tree as replacing one
link by two, which have no figures before the repairs. ``tests/chain_links/bad_tables.sh`` gained a case
whose flop is linked after the tree with one link only, and the report refuses it. Run again on 2.1 at 598f2ce:

::

  chain links: spare_16_flop_clk_core_0 was linked after the tree, so its two links have no figures before the repairs
  chain links: spare_16_flop_hclk_0 was linked after the tree, so its two links have no figures before the repairs
  chain links: 14052 links in 16 chains, 14048 of them in every table
  chain links: Parted higher         452      337    415          187            0          176           52 ...
  chain links: All links         -6.1     +19.3       -6.1     +19.3      +10.2     +19.7      +10.2     +19.7    18

The links that part above sibling leaves and their hold cells, 452 links and 415 cells, are those of 2.0
(run 032), and every link keeps at least +10.2 ps of hold at FF at sign-off. The four links that the ECO made:

=====  ===========================================  ==========================================  ===========
Chain  Launch                                       Capture                                     Hold at FF
=====  ===========================================  ==========================================  ===========
14     ``u_cfg_sync.cfg_bundle[3]``                 ``spare_16_flop_clk_core_0``                +18.1 ps
14     ``spare_16_flop_clk_core_0``                 ``u_cfg_sync.cfg_bundle[1]``                +32.2 ps
15     ``u_regs.shadow[4]``                         ``spare_16_flop_hclk_0``                    +17.7 ps
15     ``spare_16_flop_hclk_0``                     ``u_regs.shadow[37]``                       +27.6 ps
=====  ===========================================  ==========================================  ===========

The ECO's own report on the routed ECO gave +18.5 and +18.6 ps for the two new links into the spares.

ECO timing of 2.1 against 2.0
-----------------------------

``make rev2.1-eco-timing REV20_SIGNOFF=build/signoff/parasitics-2.0`` on 83b764d times both databases one
corner a session, each with its own sign-off parasitics. For 2.0 these came from ``signoff run
signoff/drava_trg-2.0.toml --only parasitics`` (SIGNOFF PARTIAL, 1 passed), since the whole 2.0 run of
run 034 was not kept. The first try failed on the four pins of the wired spare flops, which have timing
checks only after the ECO. The comparison now takes the spares that the ECO log names as wired, reports
their new endpoints and fails on any other endpoint in one table only
(``tests/eco_timing/unlisted_endpoint.sh``).

::

  compare eco timing: func setup at SS, 29544 endpoints before, 29548 after, 335 behind rerouted nets
  compare eco timing:   largest change elsewhere -0.6 ps at u_regs.shadow[35]$_SDFFE_PP0P_/SI (+3782.6 -> +3782.0)
  compare eco timing:   worst slack +37.0 -> +37.0 ps
  compare eco timing: func hold at FF, 29496 endpoints before, 29500 after, 334 behind rerouted nets
  compare eco timing:   behind rerouted nets +24.5 ps at u_cfg_sync.acknowledge$_SDFF_PP0_/D (+43.8 -> +68.3)
  compare eco timing:   largest change elsewhere +0.3 ps at u_search.pend[36]$_DFFE_PP_/D (+33.0 -> +33.3)
  compare eco timing:   worst slack +6.7 -> +6.7 ps
  compare eco timing: shift setup at SS ... worst slack +413.9 -> +413.9 ps
  compare eco timing: shift hold at FF ... worst slack +6.7 -> +6.7 ps
  compare eco timing: PASS

Outside the nets that the ECO rerouted, no endpoint moved by more than 0.6 ps in any mode and corner. The
ten worst endpoints are the same endpoints with the same slack before and after in func setup at SS (+37.0
to +47.1 ps, ``u_ingest.in_valid`` first), func and shift hold at FF (+6.7 to +12.1 ps, the bank address
pin ``u_ring.g_bank[7].u_sram.u_macro/addr_in[5]`` first) and shift setup at SS (+413.9 ps, the
asynchronous stages of the reset synchronizers, then ``u_cfg_sync.bundle``, where three of the ten differ
by 0.7 ps). The new endpoints have +47.0 ps (D of the clk_core spare) and +17.6 to +18.1 ps (SI) of hold
at FF, and +339.4 ps and more of setup at SS. These tables time register endpoints, so their worst func
setup is +37.0 ps where the sign-off, with the ports, reads +32.9 ps.
