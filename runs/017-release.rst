Release run
===========

The release commit 4897450 was cloned afresh, with ``build/`` a new, empty link to a folder outside the
checkout, and built and judged by one command, in the background at the pinned thread counts::

  make signoff SIGNOFF_FLAGS=--release

It passed in one go in 60 minutes (layout through the GDS and the views about 12 minutes, the sign-off under
the release bars 47, then the own checks and the checks of the views). A whole sign-off of the same layout
in another folder ran beside it for most of that time::

  PASS  slack        42 of 42 items passed, 1236 s
  PASS  drc           3 of 3 items passed, 2734 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS drava_trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks: PASS
  check floorplan: PASS
  check abstract: PASS
  compare timing model: PASS, every row within 3.0 ps

The report marks the run as a release run. The final DEF and the GDS are byte for byte those of run 016, and
every figure of the sign-off report equals run 016's but the bench's simulation time, so the figures of run
016 (``runs/016-release-layout-signoff.rst``) are this run's too. The record check compared them with
``runs/signoff.csv`` as recorded from run 016.

Views
-----

``make views`` built these from the clean checkout, in ``build/views/``:

=====================================  ===============  ==========================================
File                                   Size (bytes)     View
=====================================  ===============  ==========================================
drava_trg.odb, .def, .gds              links            final database, DEF and merged GDS
drava_trg.lef                          61,910           abstract
drava_trg.spef                         101,045,492      parasitics (one RC model in the kit)
drava_trg.v, drava_trg_logic.v         32,659,557 and   netlist with and without taps and fill
                                       9,748,168
drava_trg_func_SS.lib, _TT, _FF        about 1.0 MB     timing models, func
drava_trg_shift_SS.lib, _TT, _FF       about 1.2 MB     timing models, shift
drava_trg_func_SS.sdc, _TT, _FF        about 5 kB       self-contained constraints, func
drava_trg_shift_SS.sdc, _TT, _FF       about 3.4 kB     self-contained constraints, shift
=====================================  ===============  ==========================================

Timing model against the flat block
-----------------------------------

Worst slack of each port class in ps, from the model in a one-instance wrapper and from the routed netlist
with the SPEF, one mode and corner a session, under the generated SDC. The last column is flat timing under
the committed SDC. Outputs read up to about 20 ps worse under the generated SDC, because its output delays
give up the credit for the clock path shared with the reference register. The model is held to 3 ps, since it
is written from the same parasitics and constraints and only the interpolation of its tables remains. Every
row is within it.

======================  ======  =======  =========  =========  =========  =========
Ports                   Check   Corner   Flat       Model      Model -    Flat,
                                                               flat       committed
======================  ======  =======  =========  =========  =========  =========
``smp_`` inputs         setup   SS       +270.6     +269.6     -0.9       +270.6
``smp_`` inputs         hold    SS       +85.3      +86.2      +0.9       +85.3
``ts_`` outputs         setup   SS       +167.7     +167.6     -0.1       +186.7
``ts_`` outputs         hold    SS       +91.7      +91.4      -0.3       +110.7
``ahb_`` inputs         setup   SS       +918.0     +918.0     -0.0       +918.0
``ahb_`` inputs         hold    SS       +227.7     +227.7     +0.0       +227.7
``ahb_`` outputs        setup   SS       +1084.4    +1084.2    -0.2       +1103.2
``ahb_`` outputs        hold    SS       +125.4     +125.3     -0.1       +144.2
``smp_`` inputs         setup   FF       +414.2     +413.1     -1.2       +414.2
``smp_`` inputs         hold    FF       +29.2      +29.1      -0.1       +29.2
``ts_`` outputs         setup   FF       +277.1     +277.0     -0.2       +288.6
``ts_`` outputs         hold    FF       +34.9      +34.9      -0.0       +46.4
``ahb_`` inputs         setup   FF       +1434.5    +1434.6    +0.1       +1434.5
``ahb_`` inputs         hold    FF       +104.4     +104.3     -0.1       +104.4
``ahb_`` outputs        setup   FF       +1488.7    +1488.3    -0.4       +1499.5
``ahb_`` outputs        hold    FF       +54.1      +54.1      +0.1       +64.9
``scan_in`` (shift)     setup   SS       +7538.8    +7538.8    -0.1       +7538.8
``scan_in`` (shift)     hold    SS       +51.4      +51.5      +0.1       +51.4
``scan_out`` (shift)    setup   SS       +7311.0    +7308.6    -2.5       +7331.2
``scan_out`` (shift)    hold    SS       +146.1     +147.3     +1.1       +166.3
``scan_in`` (shift)     setup   FF       +7708.5    +7709.3    +0.8       +7708.5
``scan_in`` (shift)     hold    FF       +21.2      +21.4      +0.1       +21.2
``scan_out`` (shift)    setup   FF       +7591.8    +7589.9    -1.9       +7611.2
``scan_out`` (shift)    hold    FF       +62.7      +63.6      +0.9       +73.9
======================  ======  =======  =========  =========  =========  =========

What was not run
----------------

The timing models at TT were not compared, and no view was read in another timer or placed in a top.
