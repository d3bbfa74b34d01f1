Deep-buffer derivative: function, review fixes and testbench
============================================================

The derivative's RTL, its testbench and the plan were written side by side,
and the plan was reviewed before any placement (the design review, Release 1.6
review). Three findings changed the function before the first layout:

- R1: a CRC-12 window of 2 to 334 let two lanes release one extended
  multiblock apart without ``WINDOW`` once their skew passed 180 cycles. The
  CRC-12 window is now 2 to 258, at most 256 cycles wide.
- R2: the history word is read up to D + 6.7 cycles after its write, so the
  FEC window ends at 333, not 334.
- R4: START(K), the half in which lane K's latest extended multiblock starts,
  was latched with ``ARRIVAL`` and cleared by a core reset. It is now the
  synchronized level of the lane's emb toggle, which stays out of the core
  reset.

The link control takes one upper bound for each mode (333 and 258 in the
derivative, 162 and 162 in release 1.4), and the lane monitor gives the
synchronized toggle's level as an output that release 1.4's top leaves open.
The read side and the lane monitor are shared by both variants through
parameters, and the derivative's buffer write, records and SRAM wrapper are
modules of its own.

Bad inputs
----------

The tests of the three findings failed on the RTL before the fixes. The other
rows are faults planted in scratch copies of the RTL, with its own assertions
off:

================================================ =========================================
Design with the fault                            Runs that fail
================================================ =========================================
FEC bound at 334 (before R2)                     ``skew_fec``, ``regs +then=fields``
CRC-12 bound at 334 (before R1)                  ``skew_crc +then=late_lane``, ``regs``
START(K) cleared by the core reset (before R4)   ``reset_core +then=halves,core_start``
Two records in place of four                     7 runs
Every lane taking lane 0's start half            11 runs
Reads always starting at address 0               12 runs
Writes starting before word 191                  5 runs
================================================ =========================================

Sign-off groups
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on both design files
of the derivative, and ``--only lock,design,bench,coverage,mutants`` on release
1.4's two, after the shared read side and lane monitor took their parameters:

.. code-block:: text

   jrx_top_deep   bench 20/20 (27 s alone), lines 100%, branches 99.3%, mutants 29 of 30, control 20 of 20
   jrx_lane_deep  bench 15/15 (25 s alone), lines 100%, branches 98.8%, mutants 27 of 30, control 20 of 20
   jrx_top        lock 3/3, design 14/14, bench 20/20, coverage 3/3, mutants 2/2
   jrx_lane       lock 3/3, design 14/14, bench 15/15, coverage 3/3, mutants 2/2

Figures of the derivative's bench, equal in both design files:

============================ ================ ================
Figure                       FEC              CRC-12
============================ ================ ================
Skew reached on each lane    80 blocks        95 blocks
Spread of the arrivals       213 cycles       254 cycles
Latency, every turn          394 cycles       277 cycles
============================ ================ ================

The survivors are release 1.4's three and one in the derivative's buffer
write (``jrx_ebuf_write_deep.sv:65``), whose reason is given in Indialite-JRX
verification, Deep-buffer derivative.

Releases 1.4 and 1.5
--------------------

Synthesis of ``jrx_lane``, ``jrx_top``, ``jrx_lane_west`` and ``jrx_top_west``
after every RTL change gave netlists byte-equal to those of run 042. The
routed DEFs of all four, rebuilt after the shared flow changes, kept their
hashes (``ad97edbd``, ``d4585514``, ``7844eb80``, ``7312090a``).

Not run here: the gate-level simulation and equivalence of the derivative,
which its sign-off runs (run 046).
