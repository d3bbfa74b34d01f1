Release 1.3: make signoff from a clean checkout
===============================================

``make signoff`` ran once on a fresh clone of commit ``50ecb5e`` with an
empty build folder, with the default 4 threads and 4 sign-off jobs. It built
both levels to GDS and views, signed off ``jrx_lane`` and ``jrx_top`` into
``build/signoff/full``, and ran every own check on both levels, the spare
check and the clock gate check among them. Every step passed, in 24 min
02 s:

.. code-block:: text

   summary of build/signoff/full
     build               PASS  46 stages run, 2 min 38 s
     jrx_lane            PASS  SIGNOFF PASS, 29 passed, setup +245.6 ps, hold +11.2 ps, 7 min 58 s
     jrx_top             PASS  SIGNOFF PASS, 31 passed, setup +26.8 ps, hold +9.5 ps, 11 min 23 s
     check-capture       PASS  SS -11.1 to +20.7 ps, FF -3.7 to +3.8 ps, 0 bits outside
     check-clocks        PASS  skew 82.5 of 100 ps (lane_clk2 SS), insertion 203.4 of 350 ps (core_clk SS)
     check-utilization   PASS  jrx_lane start 56.0% (56% +/- 1), jrx_top start 51.4% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
     check-slvt          PASS  partition 0.0% of 28%, top with 4 partitions 0.4% of 28%
     check-flat-timing   PASS  setup +25.6 ps (func SS core_clk), hold +9.1 ps (func FF lane_clk2), 4 sessions
     check-scan          PASS  jrx_lane 4 chains, jrx_top 20 chains shifted, 0 mismatches
     check-reset-states  PASS  RTL and synthesized: 0 unknown in 5068 samples
     check-spares        PASS  jrx_lane 14 of 14 clusters complete, area 3.06%, largest distance 13.45 of 15 um, jrx_top 20 of 20 clusters complete, area 3.72%, largest distance 19.17 of 20 um
     check-gates         PASS  rtl, synthesized, routed: 0 misses in 5194647 cycles judged
     views-check         PASS  views: 12 passed, 0 failed
   finished in 24 min 02 s
   13 passed, 0 failed

Both routed DEFs are byte for byte those of run 024 (SHA-256
``73bd1e18...`` for the partition and ``3d6a731b...`` for the top), so the
record check compared every main figure with ``runs/signoff.csv`` and
passed at both levels, and the faults of both configurations (the clock
gates held open) failed the clock gate check as they must.

=============================== ================================ ================================
Check                           jrx_lane                         jrx_top
=============================== ================================ ================================
Power at TT (goal)              1.837 mW (2.03)                  28.041 mW (31.9)
Energy a delivered bit          0.0205 pJ                        0.313 pJ
Lines, branches                 433 of 433, 149 of 151           729 of 729, 299 of 301
Mutants, all and control        28 of 30, 20 of 20               29 of 30, 20 of 20
Static IR drop                  0.153%                           1.50% (estimate)
Recovery, removal at SS         +488.2, +81.4 ps                 +600.0, +148.4 ps
=============================== ================================ ================================

The survivors are the three known ones (the verification notes, Survivors).
``make power-units`` on the same folder gave 0.433 mW for a partition's skew
reserve, 0.876 mW for the top's clock tree and 0.910 mW for its repair and
port buffers. The capture tables and page were written again from these
layouts (``make capture-tables``, ``make capture-doc CAPTURE_RUN=028
CAPTURE_COMMIT=50ecb5e``) on a checkout with the same layouts.

An earlier clean run, of commit ``5ce8ef0``, was stopped in its first
sign-off when CI's placed check on the same commit found 504 supply pins of
the partition's spares on no supply net in the placed database: the flow
connected them only at global route. The flow now connects them as it
places the spares (``50ecb5e``), and the routed layouts came out the same
byte for byte. CI then passed all 12 steps on ``50ecb5e`` in a clean clone
with an empty HOME, in 8 min 10 s, beside this run.
