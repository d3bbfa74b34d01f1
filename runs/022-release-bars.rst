Release 1.2: the release bars
=============================

After run 021, the release bars ran on the same checkout of ``22279d4`` and
its build, one level after the other, each into a folder of its own. Both
passed, with nothing open and nothing pending:

.. code-block:: text

   signoff run signoff/jrx_lane.toml --release --out build/signoff/release/jrx_lane -j 4
   SIGNOFF PASS jrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/jrx_top.toml --release --out build/signoff/release/jrx_top -j 4
   SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 8 min 50 s and 11 min 49 s. The goals passed at both levels
(power 1.801 of 2.03 mW and die area 1,959.6 of 1,980 um2 in the partition;
power 27.738 of 31.9 mW, die area and throughput at the top), and the record
check matched every main figure with ``runs/signoff.csv``.
