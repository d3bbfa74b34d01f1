Indialite-JRX release 1.0
=========================

Release 1.0 is the first hand-off of Indialite-JRX to chip integration. It is
commit ``004c714`` of this repository, and every view below is built
from that commit's files by ``make`` from a clean checkout with the installed
tools. Nothing outside the checkout is read.

Views
-----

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
-----------------------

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
--------------------------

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
