Release 1.4: make signoff from a clean checkout
===============================================

``make signoff`` ran once on a fresh clone of commit ``84a9eaf`` with an
empty build folder, with the default 4 threads and 4 sign-off jobs. It built
both levels once, signed off ``jrx_lane``, ``jrx_lane_fast``, ``jrx_top``
and ``jrx_top_fast``, each into its own folder under
``build/signoff/full`` and each top with its own grade's partition run, and
ran every own check, at both grades where the figure depends on the clock.
Every step passed, in 43 min 09 s:

.. code-block:: text

   summary of build/signoff/full
     build                    PASS  52 stages run, 2 min 29 s
     jrx_lane                 PASS  SIGNOFF PASS, 29 passed, setup +229.9 ps, hold +12.4 ps, 8 min 37 s
     jrx_lane_fast            PASS  SIGNOFF PASS, 29 passed, setup +184.6 ps, hold +12.4 ps, 8 min 11 s
     jrx_top                  PASS  SIGNOFF PASS, 31 passed, setup +67.3 ps, hold +8.3 ps, 11 min 05 s
     jrx_top_fast             PASS  SIGNOFF PASS, 31 passed, setup +16.6 ps, hold +8.3 ps, 10 min 36 s
     check-capture-base       PASS  SS -4.1 to +28.6 ps, FF -1.7 to +6.8 ps, 0 bits outside
     check-capture-fast       PASS  SS -4.1 to +28.6 ps, FF -1.7 to +6.8 ps, 0 bits outside
     check-clocks-base        PASS  skew 65.3 of 100 ps (lane_clk1 SS), insertion 217.1 of 350 ps (core_clk SS)
     check-clocks-fast        PASS  skew 65.3 of 100 ps (lane_clk1 SS), insertion 217.1 of 350 ps (core_clk SS)
     check-utilization        PASS  jrx_lane start 56.0% (56% +/- 1), jrx_top start 51.3% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
     check-slvt               PASS  partition 0.0% of 28%, top with 4 partitions 0.8% of 28%
     check-flat-timing-base   PASS  setup +65.7 ps (func base SS core_clk), hold +5.8 ps (func base FF core_clk), 2 sessions
     check-flat-timing-fast   PASS  setup +15.0 ps (func fast SS core_clk), hold +5.8 ps (func fast FF core_clk), 2 sessions
     check-flat-timing-shift  PASS  setup +414.3 ps (shift SS path delay), hold +5.8 ps (shift FF core_clk), 2 sessions
     check-scan               PASS  jrx_lane 4 chains, jrx_top 20 chains shifted, 0 mismatches
     check-reset-states       PASS  RTL and synthesized: 0 unknown in 5068 samples
     check-spares             PASS  jrx_lane 14 of 14 clusters complete, area 3.05%, largest distance 13.23 of 15 um, jrx_top 17 of 17 clusters complete, area 3.20%, largest distance 17.09 of 20 um
     check-gates              PASS  rtl, synthesized, routed: 0 misses in 5194647 cycles judged
     views-check              PASS  views: 16 passed, 0 failed
   finished in 43 min 09 s

Both routed DEFs are byte for byte those of runs 034 and 035 (SHA-256
``ad97edbd...`` for the partition and ``d4585514...`` for the top), so the
record check compared every main figure with ``runs/signoff.csv`` and
passed in all four configurations. The faults of each configuration (the
clock gates held open) failed the clock gate check as they must.

=============================== ============ ============ ============ ============
Figure                          jrx_lane     jrx_lane     jrx_top      jrx_top
                                1.0625 GHz   1.2 GHz      1.0625 GHz   1.2 GHz
=============================== ============ ============ ============ ============
Setup WNS                       +229.9 ps    +184.6 ps    +67.3 ps     +16.6 ps
Hold WNS                        +12.4 ps     +12.4 ps     +8.3 ps      +8.3 ps
Power at TT on the workload     1.828 mW     2.065 mW     28.138 mW    30.676 mW
Goal                            2.03 mW      2.29 mW      31.9 mW      36.0 mW
Leakage at TT                   0.0013 mW    0.0013 mW    0.522 mW     0.522 mW
Static IR drop (limit)          0.152%       0.172%       1.611%       1.785%
                                (0.5%)       (0.5%)       (2.5%)       (2.5%)
=============================== ============ ============ ============ ============

``make reset-report`` ran afterwards on the same checkout and build and gave
run 035's figures: recovery at SS +484.3 ps in the partition at both grades
and +646.0 and +541.4 ps at the top, removal at FF +28.0 and +55.5 ps.

Timing by class
---------------

``make timing-classes`` on the four sign-off runs of the same layouts (run
034's folders), against release 1.3's layouts at the fast grade (run 031).
Every class meets at SS and FF at both grades. The top at the fast grade:

================================= ================ ================ ================
Class, top, fast grade            Setup SS, 031    Setup SS, 036    Hold FF, 036
================================= ================ ================ ================
SYSREF to rising capture          +245.1           +242.9           +371.5
SYSREF to falling capture         -23.8            +16.6            +417.2
rising capture to retiming        +428.8           +508.2           +22.0
falling capture to retiming       +121.0           +177.3           +23.6
release to SRAM read enables      +82.9            +190.9           +28.8
SRAM read address                 +458.2           +332.5           +17.9
SRAM read data to descrambler     +188.1           +173.3           +10.8
gearbox and de-mapper to samples  +15.0            +118.2           +12.0
AXI4-Lite inputs                  +42.1            +153.3           -
AXI4-Lite outputs                 +393.9           +371.8           +48.0
crossings, set_max_delay          +69.1            +121.9           -
recovery and removal              +495.4           +541.9           +54.1
u_control                         -35.7            +74.1            +19.9
u_monitor0                        +70.7            +117.4           +13.0
u_monitor1                        +24.3            +85.6            +13.9
u_monitor2                        +5.9             +101.2           +15.1
u_monitor3                        -47.4            +138.3           +14.0
u_read0                           +55.1            +142.4           +14.7
u_read1                           +184.5           +95.8            +14.1
u_read2                           +231.4           +275.1           +8.3
u_read3                           +63.6            +265.6           +10.9
u_regs                            +1449.8          +254.2           +12.8
u_sysref                          +280.5           +297.1           +19.6
u_demapper                        +409.4           +500.5           +23.7
================================= ================ ================ ================

The partition at the fast grade has +184.6 ps on its ``corr_*`` outputs and
+187.9 ps on its ``sts_*`` outputs, its worst classes, and every unit's
register paths keep more than 990 ps. Its hold is +12.4 ps at FF, in the
skew reserve's scan path.

What did not run here: the testbench at the fast grade's clocks, apart from
the power workload; the SRAM paths are estimates on its typical-only model.
