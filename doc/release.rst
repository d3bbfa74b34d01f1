Indialite-JRX releases
======================

Release 1.1
-----------

Release 1.1 adds the FEC detect-only mode, ``CTRL.FEC_DETECT`` (bit 4). With
the bit at 1 the read sides correct no burst, while the lanes still locate
every burst and the FEC counters count as before, so that the samples show a
lane's raw errors. The Indialite-JRX interface gives the bit (Registers,
CTRL), and the Indialite-JRX release 1.1 ECO document the change.

The change was made as an ECO on release 1.0's routed top. Release 1.1 is
commit ``feccdad``. Its ``make`` still builds release 1.0 of both levels
unchanged, and ``make eco-views`` then builds the release 1.1 top from it.
Later commits change only documents and run records.

What to reload
~~~~~~~~~~~~~~

Reload the top's views alone, from ``build/eco/jrx_top/views/``, with the
same file names as in release 1.0. The partition's views are release 1.0's.
The top's ports, pins, outline and supply pins did not change (the frozen
check of run 016). Software that writes CTRL bit 4 as 0 sees release 1.0's
behaviour. Release 1.0 ignored that bit, so software for 1.0 that writes a 1
there now turns correction off.

The ECO
~~~~~~~

=============================== ================== ====================== =====
Figure                          Plan               Result                 Run
=============================== ================== ====================== =====
Cells added                     13 to 19           20 (13 by name, 7      016
                                                   buffers)
Cells removed, resized, moved   0                  0                      016
Nets rerouted                   33, at most 100    41                     016
Setup of the new bit's paths    met                +308.5 ps SS           016
Hold of the new bit's paths     met                +22.6 ps FF            016
Top setup and hold              release 1.0's      +13.1 ps, +10.3 ps     017
=============================== ================== ====================== =====

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once on a clean checkout of ``feccdad`` with an empty
build folder, and took 36 min 18 s (run 017). It rebuilt release 1.0 of both
levels with its routed DEFs equal to run 012's, ran the ECO, and gave
SIGNOFF PASS for ``jrx_lane``, ``jrx_top`` and ``jrx_top_eco``. Every own
check passed on both tops:

.. code-block:: text

   jrx_lane                PASS  SIGNOFF PASS, 28 passed, setup +252.5 ps, hold +8.4 ps
   jrx_top                 PASS  SIGNOFF PASS, 30 passed, setup +13.2 ps, hold +10.2 ps
   jrx_top_eco             PASS  SIGNOFF PASS, 31 passed, setup +13.1 ps, hold +10.3 ps
   eco-check-capture       PASS  SS -19.0 to +13.9 ps, FF -9.7 to -1.3 ps, 0 bits outside
   eco-check-clocks        PASS  skew 71.6 of 100 ps (lane_clk2 SS), insertion 220.0 of 350 ps (core_clk SS)
   eco-check-utilization   PASS  jrx_top start 51.2% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
   eco-check-slvt          PASS  partition 0.0% of 28%, top with 4 partitions 0.9% of 28%
   eco-check-flat-timing   PASS  setup +12.4 ps (func SS core_clk), hold +10.5 ps (shift FF cfg_clk), 4 sessions
   eco-check-scan          PASS  jrx_top 20 chains shifted, 0 mismatches
   eco-check-reset-states  PASS  RTL and synthesized: 0 unknown in 5068 samples
   eco-views-check         PASS  views: 6 passed, 0 failed
   20 passed, 0 failed

The release bars were then run on the same checkout and build, one
configuration after the other (run 018). All three passed, with nothing
open:

.. code-block:: text

   SIGNOFF PASS jrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jrx_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

CI passed all 11 steps on ``feccdad`` in a clean clone with an empty HOME, in
7 min 37 s (run 017).

Known misses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

No target is missed, and ``signoff/pending`` is empty. The estimates of
release 1.0 stand: every SRAM timing arc, the top's power (37.6 mW) and its
static IR drop (2.21%) rest on the SRAM's typical-only view and assumed
2.0 mW. One mutant survives on the ECO's patched RTL (run 016), the syndrome
mutant whose reason is in the Indialite-JRX verification notes. These cases
of the detect-only mode are not run by the testbench: a cfg reset while the
bit is 1, the bit in CRC-12 mode, a write whose edge falls on the second read
of lanes 1 and 3, and a write that completes while an earlier response is
held.

Release 1.0
-----------

Release 1.0 is the first hand-off of Indialite-JRX to chip integration. It is
commit ``004c714`` of this repository, and every view below is built
from that commit's files by ``make`` from a clean checkout with the installed
tools. Nothing outside the checkout is read.

Views
~~~~~

``make`` writes the views of each level into ``build/LEVEL/views/``. Integrate
the top's views, ``build/jrx_top/views/``. The partition's views, in
``build/jrx_lane/views/``, are those that the top was built and signed off
with. The Indialite-JRX integration notes, Hand-off views, describe each file,
and ``make views-check`` times them in a fresh session against the flow's own
figures.

=========== =============================== =====================================
View        Top                             Partition
=========== =============================== =====================================
GDS         ``jrx_top.gds``                 ``jrx_lane.gds``
LEF         ``jrx_top.lef``                 ``jrx_lane.lef``
Liberty     ``jrx_top_slow.lib``,           ``jrx_lane_slow.lib``,
            ``_typical``, ``_fast``         ``_typical``, ``_fast``
Netlist     ``jrx_top.v``                   ``jrx_lane.v``
SPEF        ``jrx_top_slow.spef``,          ``jrx_lane_slow.spef``,
            ``_typical``, ``_fast``         ``_typical``, ``_fast``
SDC         ``jrx_top_MODE_CORNER.sdc``     ``jrx_lane_MODE_CORNER.sdc``
            for ``func`` and ``shift``      for ``func`` and ``shift``
=========== =============================== =====================================

Sign-off of the release
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once on a clean checkout of ``004c714`` with an empty
build folder, and took 22 min 29 s (run 013). Both levels gave SIGNOFF PASS
and every project check passed. The layouts it built equal those of run 012
file for file, and its capture tables equal the committed ones in
``doc/capture/``.

.. code-block:: text

   build               PASS  46 stages run, 2 min 01 s
   jrx_lane            PASS  SIGNOFF PASS, 28 passed, setup +252.5 ps, hold +8.4 ps, 8 min 12 s
   jrx_top             PASS  SIGNOFF PASS, 30 passed, setup +13.2 ps, hold +10.2 ps, 11 min 27 s
   check-capture       PASS  SS -19.0 to +13.9 ps, FF -9.7 to -1.3 ps, 0 bits outside
   check-clocks        PASS  skew 71.6 of 100 ps (lane_clk2 SS), insertion 220.0 of 350 ps (core_clk SS)
   check-utilization   PASS  jrx_lane start 55.9% (56% +/- 1), jrx_top start 51.2% (52% +/- 1),
                             aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
   check-slvt          PASS  partition 0.0% of 28%, top with 4 partitions 0.9% of 28%
   check-flat-timing   PASS  setup +15.7 ps (func SS core_clk), hold +10.5 ps (shift FF cfg_clk), 4 sessions
   check-scan          PASS  jrx_lane 4 chains, jrx_top 20 chains shifted, 0 mismatches
   check-reset-states  PASS  RTL and synthesized: 0 unknown in 5068 samples
   views-check         PASS  views: 12 passed, 0 failed
   11 passed, 0 failed

The release bars were then run on the same checkout and build, one level
after the other (run 014). Both passed, with nothing open:

.. code-block:: text

   signoff run signoff/jrx_lane.toml --release --out build/signoff/release/jrx_lane -j 4
   SIGNOFF PASS jrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/jrx_top.toml --release --out build/signoff/release/jrx_top -j 4
   SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Known misses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

No target is missed, and ``signoff/pending`` is empty. These figures are
estimates, because they rest on the SRAM's typical-only timing view with a
10% derate or on its assumed 2.0 mW:

- every SRAM timing arc, at both levels of the top's timing.
- the top's power (37.6 mW at TT on the workload) and its static IR drop
  (2.21%).

At the release three mutants survived at each level (run 012). The testbench
after it catches three of them, and the remaining survivors and their reasons
are in the Indialite-JRX verification notes, Survivors (run 015). The top's
channels start above the specification's 56% routability rule with their
SRAMs, which global and detailed route accepted (run 010).
