Release 1.1: the release bars
=============================

After run 017, the sign-off's release bars ran on the same clean checkout of
``feccdad`` and its build, one configuration after the other:

.. code-block:: text

   signoff run signoff/jrx_lane.toml --release --out build/signoff/release/jrx_lane -j 4
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/jrx_top.toml --release --out build/signoff/release/jrx_top -j 4
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/jrx_top_eco.toml --release --out build/signoff/release/jrx_top_eco -j 4
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 49 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jrx_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The three runs took 7 min 48 s, 11 min 17 s and 11 min 02 s. Nothing was
open: ``signoff/pending`` is empty. The record check found every figure of
each configuration within its bound of ``runs/signoff.csv``, the ECO's rows
being those that run 016 wrote.
