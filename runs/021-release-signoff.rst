Release 1.2: make signoff from a clean checkout
===============================================

``make signoff`` ran once on a fresh clone of commit ``22279d4`` with an
empty build folder, with the default 4 threads and 4 sign-off jobs. It built
both levels to GDS and views, signed off ``jrx_lane`` and ``jrx_top`` into
``build/signoff/full``, and ran every own check on both levels. Every step
passed, in 23 min 42 s:

.. code-block:: text

   summary of build/signoff/full
     build               PASS  46 stages run, 2 min 22 s
     jrx_lane            PASS  SIGNOFF PASS, 28 passed, setup +240.7 ps, hold +10.4 ps, 8 min 54 s
     jrx_top             PASS  SIGNOFF PASS, 30 passed, setup +21.2 ps, hold +9.3 ps, 11 min 36 s
     check-capture       PASS  SS -12.1 to +20.0 ps, FF -4.3 to +4.1 ps, 0 bits outside
     check-clocks        PASS  skew 80.3 of 100 ps (lane_clk2 SS), insertion 213.3 of 350 ps (core_clk SS)
     check-utilization   PASS  jrx_lane start 56.0% (56% +/- 1), jrx_top start 51.4% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
     check-slvt          PASS  partition 0.1% of 28%, top with 4 partitions 0.3% of 28%
     check-flat-timing   PASS  setup +19.6 ps (func SS core_clk), hold +9.0 ps (func FF lane_clk2), 4 sessions
     check-scan          PASS  jrx_lane 4 chains, jrx_top 20 chains shifted, 0 mismatches
     check-reset-states  PASS  RTL and synthesized: 0 unknown in 5068 samples
     views-check         PASS  views: 12 passed, 0 failed
   finished in 23 min 42 s
   11 passed, 0 failed

Both routed DEFs are byte for byte those of run 020 (SHA-256 ``37d5fdf7...``
for the partition and ``70b4c288...`` for the top), so the layouts, the
power and the timing of run 020 stand, and the record check compared every
main figure with ``runs/signoff.csv`` and passed. Both testbenches ran all
twelve runs with the two detect-only tests.

=============================== ================================ ================================
Check                           jrx_lane                         jrx_top
=============================== ================================ ================================
Power at TT (goal)              1.801 mW (2.03)                  27.738 mW (31.9)
Energy a delivered bit          0.0201 pJ                        0.3099 pJ
Lines, branches                 433 of 433, 149 of 151           729 of 729, 299 of 301
Mutants, all and control        28 of 30, 20 of 20               29 of 30, 20 of 20
Static IR drop                  0.175%                           1.50% (estimate)
=============================== ================================ ================================

The survivors are the three known ones, with their reasons in the
verification notes (Survivors): the CRC-12 check's first multiblock and the
record's reset value in the partition, and the syndrome's held remainder at
the top.

``make power-units`` on the same folder gave the tables of run 020 again,
figure for figure.

The capture tables in ``doc/capture/`` and the capture page were then
written from these layouts (``make capture-tables``, ``make capture-doc
CAPTURE_RUN=021 CAPTURE_COMMIT=22279d4``), on a checkout with the same
layouts.
