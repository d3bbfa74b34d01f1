Deep-buffer derivative: sign-off at both grades
===============================================

The layouts of run 045, rebuilt byte-equal in the integrated tree
(``jrx_lane_deep`` ``43ed5238``, ``jrx_top_deep`` ``06d65a29``), were signed
off in their four configurations with ``--record``, one run at a time, each
top given its own grade's partition run (``build/signoff/record/NAME``,
8 jobs). Every own check then ran on them: ``make VARIANT=deep check-own``,
``views-check``, ``check-floorplan``, ``check-own-faults`` and
``reset-report``.

.. code-block:: text

   jrx_lane_deep       SIGNOFF PASS jrx_lane_deep: 28 passed, 314 s
   jrx_lane_deep_fast  SIGNOFF PASS jrx_lane_deep_fast: 28 passed, 334 s
   jrx_top_deep        SIGNOFF PASS jrx_top_deep: 30 passed, 456 s
   jrx_top_deep_fast   SIGNOFF PASS jrx_top_deep_fast: 30 passed, 453 s

The record item was not applicable, because these runs wrote the
derivative's rows of ``runs/signoff.csv``.

================== =============== =============== =============== ===============
Figure             jrx_lane_deep   jrx_lane_deep   jrx_top_deep    jrx_top_deep
                   1.0625 GHz      1.2 GHz         1.0625 GHz      1.2 GHz
================== =============== =============== =============== ===============
Setup WNS at SS    +236.2 ps       +190.9 ps       +80.5 ps        +29.0 ps
Hold WNS           +8.5 ps         +8.5 ps         +10.5 ps        +10.5 ps
Power at TT (goal) 1.867 mW (2.03) 2.108 mW (2.29) 29.85 mW (31.9) 32.40 mW (36.0)
IR drop            0.160%          0.181%          1.484%          1.673%
Die area (limit)   2,012 (2,020)   2,012 (2,020)   12,755 (12,850) 12,755 (12,850)
================== =============== =============== =============== ===============

Timing by class at the top (``make VARIANT=deep timing-classes``), setup at SS
and hold at FF, the worst classes:

================================ =========== =========== ========== ==========
Class                            Setup, base Setup, fast Hold, base Hold, fast
================================ =========== =========== ========== ==========
SYSREF to falling capture        +80.5       +29.8       +465.8     +411.9
u_control                        +133.6      +29.0       +15.2      +15.2
gearbox and de-mapper to samples +159.9      +55.3       +12.9      +12.9
crossings, set_max_delay         +164.4      +56.5       -          -
release to SRAM read enables     +275.6      +170.9      +24.4      +24.4
SRAM read data to descrambler    +294.4      +189.8      +10.5      +10.5
partitions to SRAM write ports   +1,925.9    +1,646.9    +23.2      +23.2
================================ =========== =========== ========== ==========

Own checks
----------

============================ ==========================================================
Check                        Result
============================ ==========================================================
check-capture, both grades   SS -9.8 to +23.4 ps, FF -3.7 to +5.0 ps, 264 of 264 bits
check-clocks                 core_clk and cfg_clk 40.8 ps skew, 236.2 ps insertion;
                             lane clocks 61.7 to 63.7 ps with the SRAM wclk, 217.5 ps
check-flat-timing            func base +83.6 / +10.7 ps, fast +18.9 / +10.7 ps,
                             shift +354.7 / +10.3 ps
check-utilization            start 55.9% partition, 51.7% top, aspect 2.45
check-slvt                   0.0% partition, 0.3% of 43,807 cells in all
check-spares                 13 clusters, 14.23 of 15 um; 20 clusters, 16.66 of 20 um
check-scan                   4 and 20 chains traced and shifted, 0 mismatches
check-reset-states           RTL and synthesized netlist, no output unknown
check-gates                  0 misses in 3,491,106 cycles (RTL), 2,259,190 (each netlist)
check-floorplan              all met; capture flops 3.67 um, sample flops 7.29 um
views-check                  17 of 17; 18 via names shared with equal content
check-own-faults             16 of 16 bad inputs fail their checks
============================ ==========================================================

The reset report (not judged) gives recovery at SS of +482.9 ps in the
partition and +619.4 ps (base) and +514.8 ps (fast) at the top, and removal at
FF of +37.6 ps in the partition and +75.1 ps at the top.

A dry run of ``make signoff`` (``make -n``) started by mistake ran the
derivative's four configurations with the release bars beside these runs,
because make runs a recipe that holds ``$(MAKE)`` even in a dry run. Its
fault items failed, since the dry-run flag reached the fault commands' own
make, which then only printed its recipes. It was stopped in its fourth
configuration, and its results are not counted.

Not run here: the release bars (run 047).
