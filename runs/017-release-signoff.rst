Release 1.1: make signoff from a clean checkout
===============================================

``make signoff`` ran once on a clean clone of commit ``feccdad`` with an
empty build folder and 4 threads. It rebuilt release 1.0 of both levels, ran
the ECO on the rebuilt top, signed off ``jrx_lane``, ``jrx_top`` and
``jrx_top_eco``, and ran every own check on both tops. Everything passed in
36 min 18 s.

Release 1.0's layouts were rebuilt unchanged. The routed DEFs equal those of
run 012 byte for byte (SHA-256 ``0dcc91a447dbae00...`` for the top and
``d3ef646a956f527e...`` for the partition), and the ECO's ``7_eco.def`` equals
that of run 016 (``b5bcef4db2882e3a...``).

.. code-block:: text

   build                   PASS  85 stages run, 4 min 06 s
   jrx_lane                PASS  SIGNOFF PASS, 28 passed, setup +252.5 ps, hold +8.4 ps, 7 min 18 s
   jrx_top                 PASS  SIGNOFF PASS, 30 passed, setup +13.2 ps, hold +10.2 ps, 11 min 29 s
   jrx_top_eco             PASS  SIGNOFF PASS, 31 passed, setup +13.1 ps, hold +10.3 ps, 11 min 52 s
   check-capture           PASS  SS -19.0 to +13.9 ps, FF -9.7 to -1.3 ps, 0 bits outside
   check-clocks            PASS  skew 71.6 of 100 ps (lane_clk2 SS), insertion 220.0 of 350 ps (core_clk SS)
   check-utilization       PASS  jrx_lane start 55.9% (56% +/- 1), jrx_top start 51.2% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
   check-slvt              PASS  partition 0.0% of 28%, top with 4 partitions 0.9% of 28%
   check-flat-timing       PASS  setup +15.7 ps (func SS core_clk), hold +10.5 ps (shift FF cfg_clk), 4 sessions
   check-scan              PASS  jrx_lane 4 chains, jrx_top 20 chains shifted, 0 mismatches
   check-reset-states      PASS  RTL and synthesized: 0 unknown in 5068 samples
   views-check             PASS  views: 12 passed, 0 failed
   eco-check-capture       PASS  SS -19.0 to +13.9 ps, FF -9.7 to -1.3 ps, 0 bits outside
   eco-check-clocks        PASS  skew 71.6 of 100 ps (lane_clk2 SS), insertion 220.0 of 350 ps (core_clk SS)
   eco-check-utilization   PASS  jrx_top start 51.2% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
   eco-check-slvt          PASS  partition 0.0% of 28%, top with 4 partitions 0.9% of 28%
   eco-check-flat-timing   PASS  setup +12.4 ps (func SS core_clk), hold +10.5 ps (shift FF cfg_clk), 4 sessions
   eco-check-scan          PASS  jrx_top 20 chains shifted, 0 mismatches
   eco-check-reset-states  PASS  RTL and synthesized: 0 unknown in 5068 samples
   eco-views-check         PASS  views: 6 passed, 0 failed
   20 passed, 0 failed

The ECO top's sign-off has one check more than the released top's, because
its frozen check applies. Its scan check shifted the 20 chains of the ECO
netlist, with the new register on chain 3, which holds 71 flops against 70 in
release 1.0. The ECO's reset-state check ran on the patched RTL and on the
ECO layout's netlist.

Flat timing's worst setup on the ECO top, the sysref half-cycle path, is
+12.4 ps against +15.7 ps on the released top. The path's own delays are
equal in both. What moved is the clock arrival from which the constraints
count the sysref budget (the mean arrival of core_clk, as the SDC takes it),
227.6 ps against 224.2 ps in the flow's own extraction of each layout.
Sign-off's extraction puts the mean core_clk arrival at 209.1 ps against
209.0 ps and the same path at +13.1 against +13.2 ps. The flow's extraction
of the ECO layout differs from release 1.0's on 67 nets, the touched nets and
four clock leaves among them.

The flow's final report of the rebuilt top counts 340 SLVT cells of its own
9,418 (3.6%), the figure that the README gives beside the SLVT check's.

CI (``.ci/run`` in another clean clone of ``feccdad`` with an empty HOME, run
beside this one) passed all 11 steps in 7 min 37 s, the ECO's step in 26 s.
