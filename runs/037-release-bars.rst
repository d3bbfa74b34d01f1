Release 1.4: the release bars
=============================

``signoff run ... --release`` ran on each of the four configurations, one
after the other, on the checkout and build of run 036 (commit ``84a9eaf``),
each top given its own grade's partition run from ``build/signoff/full``.
Each run went into ``build/signoff/release``:

.. code-block:: text

   SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS jrx_lane_fast: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS jrx_top_fast: 31 passed; not applicable: frozen, antenna, rebuilt

=============== ============ ============
Configuration   Verdict      Time
=============== ============ ============
jrx_lane        SIGNOFF PASS 8 min 50 s
jrx_lane_fast   SIGNOFF PASS 8 min 40 s
jrx_top         SIGNOFF PASS 10 min 44 s
jrx_top_fast    SIGNOFF PASS 10 min 10 s
=============== ============ ============

Nothing was open: ``signoff/pending`` holds no row, the testbench lists no
pending item, and every figure matched ``runs/signoff.csv``. CI passed all
15 steps on ``84a9eaf`` in a clean clone with an empty HOME, in 9 min 34 s,
beside the running ``make signoff``.
