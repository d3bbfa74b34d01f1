Testbench checks for three survivors
====================================

Three mutants that survived run 012 break rules of the Indialite-JRX
interface and specification, so the testbench missed a stated behaviour:

- ``ebuf_wen`` stuck at 1 in ``jrx_lane``: a disabled lane must write nothing.
- The lane 2 reset released at once: every reset is released two edges after
  its pin rises.
- ``u_read0`` reading its SRAM while the link is not released: the release
  register starts the reads, the history read first.

The SRAM model now counts the writes and reads of each lane's buffer, and the
testbench fails on a write to the buffer of a disabled lane and on a first read
that is not 4 cycles ahead of the first valid sample. The documents gave no
release edge that the ports could show, so the interface now states that a
lane whose raw word starts a block at bit 64 takes block lock at the 70th lane
edge after its release edge, and that ``STATUS`` follows a lane within two
core_clk cycles. The ``reset_lane`` run reads ``STATUS`` in the first cfg_clk
cycle after the lane reset ends and on either side of that lock edge. No RTL
changed.

Each mutant was first made by hand in a scratch copy of the RTL, for its
instance only, and the testbench run under Verilator without assertions, as
the mutant check runs it:

.. code-block:: text

   ebuf_wen stuck at 1 in u_lane0, workload:
   FAIL 31.059 ns cycle 32 workload: buffer of lane 0 written while the lane is disabled
   lane 2 reset released at once, reset_lane:
   FAIL 4252.939 ns cycle 4518 reset_lane: BLOCK_LOCK of lane 2 read at the last cfg_clk edge before its lock edge: got 0x1, expected 0x0
   u_read0 reads while not released, workload:
   FAIL 4046.116 ns cycle 4298 workload: buffer of lane 0 first read 4288 cycles before the first valid sample, expected 4

The first and the third failed in the simulator of the Tools document too. The
sign-off then ran the bench, coverage and mutant checks of both levels on the
testbench of commit ``31c2756``, and the netlist simulations of the top on a
rebuild of both levels (``make -j2 THREADS=4 lane-gds lane-views top-gds``):

.. code-block:: text

   signoff run signoff/jrx_lane.toml --only mutants --out build/signoff-mutants-lane -j 4
   PASS  mutants      2 of 2 items passed, 82 s
   signoff run signoff/jrx_top.toml --only mutants --out build/signoff-mutants-top -j 4
   PASS  mutants      2 of 2 items passed, 156 s
   signoff run signoff/jrx_lane.toml --only bench,coverage --out build/signoff-coverage-lane -j 4
   PASS  bench        15 of 15 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 56 s
   signoff run signoff/jrx_top.toml --only bench,coverage --out build/signoff-coverage-top -j 4
   PASS  bench        20 of 20 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 63 s
   signoff run signoff/jrx_top.toml --only gatesim --out build/signoff-gatesim-top -j 4
   PASS  gatesim      24 of 24 items passed, 92 s

The mutant check gives all three as caught, each by the ``reset_lane`` run.

================= ============ ============ ============ ============
Figure            jrx_lane 012 jrx_lane 015 jrx_top 012  jrx_top 015
================= ============ ============ ============ ============
Lines             425 of 425   425 of 425   719 of 719   719 of 719
Branches          144 of 146   144 of 146   294 of 296   294 of 296
Mutants, all      28 of 30     28 of 30     28 of 30     29 of 30
Mutants, control  19 of 20     20 of 20     19 of 20     20 of 20
Bench, 12 runs    not recorded 3.7 s        not recorded 4.0 s
================= ============ ============ ============ ============

The ``ebuf_wen`` mutant was drawn among the partition's control mutants, so its
figure over all modules stays at 28 of 30. The three survivors that remain
keep their reasons in the Indialite-JRX verification notes.

Not run: the whole sign-off of either level, the partition's netlist
simulations and ``--record``, so ``runs/signoff.csv`` still holds run 012. A
routed top netlist with the write enable of SRAM 0 tied to 1 failed as the
RTL mutant did, which shows that the buffer checks find their lane in the
netlists too. The lock edge rests on lane 2's raw offset in ``reset_lane``
and is checked for that lane alone.
