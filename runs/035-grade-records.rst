Release 1.4 candidate: records and own checks at both grades
============================================================

Both levels were built once more from commit ``4a57a0a`` in a checkout of
their own, and their routed DEFs are byte for byte those of run 034
(SHA-256 ``ad97edbd...`` for the partition and ``d4585514...`` for the top).
The four configurations were then signed off with ``signoff run ...
--record``, one after the other into ``build/signoff/full``, each top with
its own grade's partition run, to write the figures of both grades into
``runs/signoff.csv``. Every own check ran on the same build, at both grades
where the figure depends on the clock.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS jrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS jrx_lane_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS jrx_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, record

=============================== ============ ============ ============ ============
Figure                          jrx_lane     jrx_lane     jrx_top      jrx_top
                                1.0625 GHz   1.2 GHz      1.0625 GHz   1.2 GHz
=============================== ============ ============ ============ ============
Setup WNS                       +229.9 ps    +184.6 ps    +67.3 ps     +16.6 ps
Hold WNS                        +12.4 ps     +12.4 ps     +8.3 ps      +8.3 ps
Power at TT on the workload     1.828 mW     2.065 mW     28.138 mW    30.676 mW
Goal                            2.03 mW      2.29 mW      31.9 mW      36.0 mW
=============================== ============ ============ ============ ============

With each top given its own grade's partition run, the base top counts the
partitions at 1.828 mW each and takes 28.138 mW, against run 034's
29.084 mW, which counted them at the fast grade's 2.065 mW.

Own checks
----------

``make check-own views-check`` took 2 min 20 s:

.. code-block:: text

   check-capture-base       PASS  SS -4.1 to +28.6 ps, FF -1.7 to +6.8 ps, 0 bits outside
   check-capture-fast       PASS  SS -4.1 to +28.6 ps, FF -1.7 to +6.8 ps, 0 bits outside
   check-clocks-base        PASS  skew 65.3 of 100 ps (lane_clk1 SS), insertion 217.1 of 350 ps (core_clk SS)
   check-clocks-fast        PASS  skew 65.3 of 100 ps (lane_clk1 SS), insertion 217.1 of 350 ps (core_clk SS)
   check-utilization        PASS  jrx_lane start 56.0% (56% +/- 1), jrx_top start 51.3% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
   check-slvt               PASS  partition 0.0% of 28%, top with 4 partitions 0.8% of 28%
   check-flat-timing-base   PASS  setup +65.7 ps (func base SS core_clk), hold +5.8 ps (func base FF core_clk), 2 sessions
   check-flat-timing-fast   PASS  setup +15.0 ps (func fast SS core_clk), hold +5.8 ps (func fast FF core_clk), 2 sessions
   check-flat-timing-shift  PASS  setup +414.3 ps (shift SS path delay), hold +5.8 ps (shift FF core_clk), 2 sessions
   check-scan               PASS  jrx_lane 4 chains, jrx_top 20 chains shifted, 0 mismatches
   check-reset-states       PASS  RTL and synthesized: 0 unknown in 5068 samples
   check-spares             PASS  jrx_lane 14 of 14 clusters complete, area 3.05%, largest distance 13.23 of 15 um, jrx_top 17 of 17 clusters complete, area 3.20%, largest distance 17.09 of 20 um
   check-gates              PASS  rtl, synthesized, routed: 0 misses in 5194647 cycles judged
   views-check              PASS  views: 16 passed, 0 failed

The capture budget and the clock trees read the same at both grades, since
neither depends on the period: one set of capture tables, regenerated from
this build (``doc/capture.rst``), serves both. Flat timing across the
hierarchy reads 1.6 ps below the top's own sign-off in setup at both grades
(+65.7 against +67.3 ps, +15.0 against +16.6 ps) and 2.5 ps below it in hold
at FF (+5.8 against +8.3 ps). The top's own run times the partitions by
their Liberty views.

The top's placement of run 034 needed 17 spare clusters where release 1.3
needed 20, since the cover is made on each layout's registers.

Reset recovery and removal
--------------------------

``make reset-report`` at both grades:

=============================== ============ ============ ============ ============
Figure                          jrx_lane     jrx_lane     jrx_top      jrx_top
                                1.0625 GHz   1.2 GHz      1.0625 GHz   1.2 GHz
=============================== ============ ============ ============ ============
Recovery at SS                  +484.3 ps    +484.3 ps    +646.0 ps    +541.4 ps
Recovery at FF                  +542.1 ps    +542.1 ps    +753.9 ps    +649.3 ps
Removal at SS                   +77.3 ps     +77.3 ps     +102.0 ps    +102.0 ps
Removal at FF                   +28.0 ps     +28.0 ps     +55.5 ps     +55.5 ps
=============================== ============ ============ ============ ============

The partition's recovery is bounded by its 600 ps reset bound, not by its
period, so it reads the same at both grades. The partition's reset tree is
10 cells deep from ``u_config/rst_n`` to its latest load (757.8 ps at SS),
with the repaired sizes kept as the plan states.
