Release 1.5: make signoff from a clean checkout
===============================================

``make signoff`` ran in a clean checkout of the release commit ``f0fcc34``,
with an empty build folder, beside CI in another clean clone. It built both
levels of both variants (106 stages in 3 min 48 s), signed off the eight
configurations, each into its own folder under ``build/signoff/full`` and
each top with its own grade's partition run, and ran the own checks of both
variants. All 39 steps passed in 63 min 09 s.

.. code-block:: text

   signoff:   build                         PASS  106 stages run, 3 min 48 s
   signoff:   jrx_lane                      PASS  SIGNOFF PASS, 29 passed, setup +229.9 ps, hold +12.4 ps, 6 min 51 s
   signoff:   jrx_lane_fast                 PASS  SIGNOFF PASS, 29 passed, setup +184.6 ps, hold +12.4 ps, 5 min 32 s
   signoff:   jrx_top                       PASS  SIGNOFF PASS, 31 passed, setup +67.3 ps, hold +8.3 ps, 7 min 56 s
   signoff:   jrx_top_fast                  PASS  SIGNOFF PASS, 31 passed, setup +16.6 ps, hold +8.3 ps, 7 min 47 s
   signoff:   jrx_lane_west                 PASS  SIGNOFF PASS, 29 passed, setup +238.1 ps, hold +8.3 ps, 5 min 56 s
   signoff:   jrx_lane_west_fast            PASS  SIGNOFF PASS, 29 passed, setup +192.9 ps, hold +8.3 ps, 5 min 11 s
   signoff:   jrx_top_west                  PASS  SIGNOFF PASS, 31 passed, setup +81.9 ps, hold +10.5 ps, 7 min 24 s
   signoff:   jrx_top_west_fast             PASS  SIGNOFF PASS, 31 passed, setup +31.2 ps, hold +10.5 ps, 8 min 58 s
   signoff: finished in 63 min 09 s
   39 passed, 0 failed

The routed DEFs are byte-equal to release 1.4's (run 036) and to run 040's:

.. code-block:: text

   ad97edbd6fa2bc52  build/jrx_lane/6_final.def
   d45855147d97e726  build/jrx_top/6_final.def
   7844eb80e3b00347  build/jrx_lane_west/6_final.def
   7312090af27aef76  build/jrx_top_west/6_final.def

So release 1.4's four configurations were not signed off again for a changed
layout, and their figures equal run 036's.

=================== ======= ========= ======== ========= ======= =============
Configuration       Verdict Setup, SS Hold     Power, TT IR drop Die area
=================== ======= ========= ======== ========= ======= =============
jrx_lane            PASS 29 +229.9 ps +12.4 ps 1.828 mW  0.152%  1,959.6 um2
jrx_lane_fast       PASS 29 +184.6 ps +12.4 ps 2.065 mW  0.172%  1,959.6 um2
jrx_top             PASS 31 +67.3 ps  +8.3 ps  28.138 mW 1.611%  12,163.7 um2
jrx_top_fast        PASS 31 +16.6 ps  +8.3 ps  30.676 mW 1.785%  12,163.7 um2
jrx_lane_west       PASS 29 +238.1 ps +8.3 ps  1.825 mW  0.193%  1,970.3 um2
jrx_lane_west_fast  PASS 29 +192.9 ps +8.3 ps  2.062 mW  0.217%  1,970.3 um2
jrx_top_west        PASS 31 +81.9 ps  +10.5 ps 27.432 mW 1.680%  12,190.9 um2
jrx_top_west_fast   PASS 31 +31.2 ps  +10.5 ps 29.879 mW 1.786%  12,190.9 um2
=================== ======= ========= ======== ========= ======= =============

All eight power goals are met (2.03 and 31.9 mW at 1.0625 GHz, 2.29 and
36.0 mW at 1.2 GHz). The own checks of both variants passed with the figures
of runs 036 and 040:

.. code-block:: text

   signoff:   check-capture-fast            PASS  SS -4.1 to +28.6 ps, FF -1.7 to +6.8 ps, 0 bits outside
   signoff:   check-clocks-fast             PASS  skew 65.3 of 100 ps (lane_clk1 SS), insertion 217.1 of 350 ps (core_clk SS)
   signoff:   check-flat-timing-fast        PASS  setup +15.0 ps (func fast SS core_clk), hold +5.8 ps (func fast FF core_clk), 2 sessions
   signoff:   check-floorplan               PASS  check: jrx_top: all met
   signoff:   views-check                   PASS  views: 16 passed, 0 failed
   signoff:   west-check-capture-fast       PASS  SS -5.6 to +30.2 ps, FF -2.0 to +6.4 ps, 0 bits outside
   signoff:   west-check-clocks-fast        PASS  skew 47.5 of 80 ps (core_clk SS), insertion 200.8 of 350 ps (core_clk SS)
   signoff:   west-check-utilization        PASS  jrx_lane_west start 56.1% (56% +/- 1), jrx_top_west start 51.4% (52% +/- 1), aspect 0.86 (0.8 to 1.25), channels up to 1.182 of 10 um
   signoff:   west-check-flat-timing-fast   PASS  setup +30.6 ps (func fast SS core_clk), hold +11.3 ps (func fast FF core_clk), 2 sessions
   signoff:   west-check-spares             PASS  jrx_lane 15 of 15 clusters complete, area 3.28%, largest distance 14.04 of 15 um, jrx_top 11 of 11 clusters complete, area 2.16%, largest distance 16.06 of 20 um
   signoff:   west-check-floorplan          PASS  check: jrx_top_west: all met
   signoff:   west-views-check              PASS  views: 17 passed, 0 failed

CI passed 21 of 21 steps in 9 min 39 s in a clean clone of ``f0fcc34``
with an empty HOME, beside this run. ``make check-own-faults`` and
``reset-report`` are not part of ``make signoff``. They ran on the
derivative's layouts in the working build, whose DEFs are byte-equal to this
run's. Every one of the 17 bad inputs failed its check, the two of
views-names and the two flop distances included. The reset report, which is
not judged, gives:

=============================== ================ ================
Figure, derivative              Partition        Top
=============================== ================ ================
Recovery at SS, 1.0625 GHz      +449.7 ps        +631.3 ps
Recovery at SS, 1.2 GHz         +449.7 ps        +526.7 ps
Removal at FF, both grades      +33.3 ps         +64.0 ps
=============================== ================ ================
