Release 1.7: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 THREADS=4`` ran in a clean
checkout of the release commit ``497fee3``, with an empty build folder. It
built the six levels of the three variants once (158 stages in 6 min 35 s),
compared every routed DEF with the sum of its signed-off layout, signed off
the twelve configurations with ``--release``, each into its own folder under
``build/signoff/full`` and each top with the partition run of its own variant
and grade, and ran the own checks of the three variants, one line each. All
59 steps passed in 84 min 36 s. CI ran beside it in another clean clone of
the same commit with an empty HOME: 29 of 29 steps passed in 13 min 32 s
(811 s summed over the steps).

.. code-block:: text

   signoff:   build                         PASS  158 stages run, 6 min 35 s
   signoff:   layout-sums                   PASS  6 of 6 routed DEFs as signed off
   signoff:   jrx_lane                      PASS  SIGNOFF PASS, 29 passed, setup +229.9 ps, hold +12.4 ps, 4 min 13 s
   signoff:   jrx_lane_fast                 PASS  SIGNOFF PASS, 29 passed, setup +184.6 ps, hold +12.4 ps, 4 min 19 s
   signoff:   jrx_top                       PASS  SIGNOFF PASS, 31 passed, setup +67.3 ps, hold +8.3 ps, 6 min 48 s
   signoff:   jrx_top_fast                  PASS  SIGNOFF PASS, 31 passed, setup +16.6 ps, hold +8.3 ps, 6 min 41 s
   signoff:   jrx_lane_west                 PASS  SIGNOFF PASS, 29 passed, setup +238.1 ps, hold +8.3 ps, 4 min 39 s
   signoff:   jrx_lane_west_fast            PASS  SIGNOFF PASS, 29 passed, setup +192.9 ps, hold +8.3 ps, 4 min 48 s
   signoff:   jrx_top_west                  PASS  SIGNOFF PASS, 31 passed, setup +81.8 ps, hold +10.5 ps, 6 min 11 s
   signoff:   jrx_top_west_fast             PASS  SIGNOFF PASS, 31 passed, setup +31.1 ps, hold +10.5 ps, 6 min 36 s
   signoff:   jrx_lane_deep                 PASS  SIGNOFF PASS, 29 passed, setup +236.2 ps, hold +8.5 ps, 5 min 28 s
   signoff:   jrx_lane_deep_fast            PASS  SIGNOFF PASS, 29 passed, setup +190.9 ps, hold +8.5 ps, 5 min 19 s
   signoff:   jrx_top_deep                  PASS  SIGNOFF PASS, 31 passed, setup +80.5 ps, hold +10.5 ps, 7 min 16 s
   signoff:   jrx_top_deep_fast             PASS  SIGNOFF PASS, 31 passed, setup +29.0 ps, hold +10.5 ps, 7 min 20 s
   signoff: finished in 84 min 36 s
   59 passed, 0 failed

With ``--release`` each configuration has the record item, which compared
every figure of the run with the configuration's row in ``runs/signoff.csv``
and passed. The west top's rows are those that run 049 wrote with
``--record``, and the others are those of runs 035, 040 and 046.

Layouts
-------

The layout step compared the six routed DEFs with ``runs/layouts.sha256``:

.. code-block:: text

   signoff:   layouts: jrx_lane ad97edbd6fa2bc52 matches the signed-off layout
   signoff:   layouts: jrx_top d45855147d97e726 matches the signed-off layout
   signoff:   layouts: jrx_lane_west 7844eb80e3b00347 matches the signed-off layout
   signoff:   layouts: jrx_top_west 97187435a0a3fbe9 matches the signed-off layout
   signoff:   layouts: jrx_lane_deep 43ed5238b69905de matches the signed-off layout
   signoff:   layouts: jrx_top_deep 06d65a2968f5723d matches the signed-off layout
   signoff:   layouts: PASS 6 of 6 levels are the signed-off layout

Releases 1.4 and 1.6 and the west partition rebuilt byte-equal to the DEFs
signed off in runs 036, 040 and 046, and the west top to run 049's.

Power and IR drop
-----------------

================== =============== =============== =============== ===============
Configuration      Power at TT     Goal            IR drop         Limit
================== =============== =============== =============== ===============
jrx_lane           1.828 mW        2.03 mW         0.152%          0.5%
jrx_lane_fast      2.065 mW        2.29 mW         0.172%          0.5%
jrx_top            28.138 mW       31.9 mW         1.611%          2.5%
jrx_top_fast       30.676 mW       36.0 mW         1.785%          2.5%
jrx_lane_west      1.825 mW        2.03 mW         0.193%          0.5%
jrx_lane_west_fast 2.062 mW        2.29 mW         0.217%          0.5%
jrx_top_west       27.414 mW       31.9 mW         1.680%          2.5%
jrx_top_west_fast  29.859 mW       36.0 mW         1.786%          2.5%
jrx_lane_deep      1.867 mW        2.03 mW         0.160%          0.5%
jrx_lane_deep_fast 2.108 mW        2.29 mW         0.181%          0.5%
jrx_top_deep       29.848 mW       31.9 mW         1.484%          2.5%
jrx_top_deep_fast  32.401 mW       36.0 mW         1.673%          2.5%
================== =============== =============== =============== ===============

All twelve power goals are met. The SRAMs' power is the assumed 2.0 mW
(64x64) or 2.4 mW (128x64) each, so the tops' power and IR drop are
estimates.

Own checks
----------

The 45 check lines passed. Release 1.4's and 1.6's lines are the same as run
047's, and the west variant's the same as run 049's (capture SS -5.6 to +30.2 ps,
FF -2.0 to +6.4 ps; core_clk skew 47.2 of 80 ps and insertion 200.6 of
350 ps; flat timing +81.2/+11.4, +30.5/+11.4 and shift +363.2/+10.8 ps;
spares 16.06 of 20 um at the top; views 17 of 17). The clean checkout had no
changed or new file after the run.
