West top: write hold on the write clocks' lead
==============================================

Release 1.7's west top was built from release 1.5's placement, which the
changed flow leaves as it was, with the reviewed plan (the specification,
West-entry derivative, Write clocks and write hold): the write nets held out
of hold repair at the clock and global route stages, a floor of 30 ps on the
write hold that the lead alone gives at FF after the clock stage, the 10 ps
margin on global routes, a cap of 12 hold buffers on the write wires at the
final stage, and the detailed route on one thread. The first attempt met
every target, so no second one was made. Every other level rebuilt
byte-equal to its signed-off DEF (``make layout-sums``).

Flow
----

.. code-block:: text

   flow: u_ebuf0/u_ram write hold at FF by the lead alone +42.7 ps
   flow: u_ebuf1/u_ram write hold at FF by the lead alone +42.0 ps
   flow: u_ebuf2/u_ram write hold at FF by the lead alone +42.1 ps
   flow: u_ebuf3/u_ram write hold at FF by the lead alone +42.4 ps
   flow: 504 nets into the SRAMs' write pins kept out of hold repair
   flow: u_ebuf0/u_ram write hold at FF on global routes +26.6 ps
   flow: u_ebuf3/u_ram write hold at FF on global routes +32.7 ps
   flow: 537 nets into the SRAMs' write pins kept out of hold repair
   flow: detailed routing on 1 thread(s)
   flow: 0 hold buffers on the SRAMs' write wires, at most 12

The clock trees, their stages and the leads are release 1.5's (two BUFx4f
stages a branch, 24.7 to 25.7 ps early at SS at placement). Global routing
showed no overflow, and the detailed route left no violation. As routed the
write hold at FF is +55.1 to +55.7 ps by lane (flow timing), and sign-off
gives +55.0 ps at both grades.

Each of the three stops was seen to fail once on a bad input, in scratch
folders: the clock stage with the floor set to 50 ps, the global route stage
with a 30 ps margin, and the final stage on release 1.5's routed database.

.. code-block:: text

   flow: u_ebuf0/u_ram write hold +42.7 ps at FF is under the 50.0 ps floor
   flow: u_ebuf0/u_ram write hold +26.6 ps at FF on global routes is under the 30.0 ps margin
   flow: 112 hold buffers on the SRAMs' write wires, over 12

``make VARIANT=west route-repeats`` ran the detailed route and final stages
again from this build's global routes, four times alone and four times
beside three loaded jobs, each in its own folder:

.. code-block:: text

   repeats: alone run 1 97187435a0a3fbe9, load 0.78
   repeats: loaded run 4 97187435a0a3fbe9, load 2.96
   repeats: PASS 8 of 8 runs gave 97187435a0a3fbe9

The loaded jobs route the same stage, whose detailed route is single-threaded
now, so the load stayed near 3. The heavier load of run 048 (9 to 12, on
release 1.5's global routes) gave one route in 6 of 6 runs at one thread.

Hold buffers by path class
--------------------------

=============================== ============== ============== ==============
Path class, the top's hold      Release 1.5    Release 1.7    Change
buffers                         (run 047)      (run 049)
=============================== ============== ============== ==============
Write wires to the SRAMs        112            0              -112
Scan inputs of the partitions   64             64             0
Other ends (read addresses and  191            191            0
enables, register port, resets,
synchronizers, scan chains)
Total                           367            255            -112
Area                            29.35 um2      20.95 um2      -8.40 um2
=============================== ============== ============== ==============

Sign-off and recovery
---------------------

``signoff run`` on the west configurations, each top with ``--record`` and
given its own grade's partition run, passed all four. The partition did not
change, and its rows in ``runs/signoff.csv`` stand. The top's rows changed
in the figures below.

============================== ============== ============== ============== ==============
Figure, jrx_top_west           1.5, base      1.7, base      1.5, fast      1.7, fast
============================== ============== ============== ============== ==============
Verdict                        PASS, 30       PASS, 30       PASS, 30       PASS, 30
Setup WNS at SS                +81.9 ps       +81.8 ps       +31.2 ps       +31.1 ps
Hold WNS at FF                 +10.5 ps       +10.5 ps       +10.5 ps       +10.5 ps
Write hold at FF               +55.0 ps       +55.0 ps       +55.0 ps       +55.0 ps
Write setup at SS              +1,834.2 ps    +1,834.5 ps    +1,555.2 ps    +1,555.6 ps
Power at TT                    27.432 mW      27.414 mW      29.879 mW      29.859 mW
IR drop                        1.680%         1.680%         1.786%         1.786%
Cell area                      1,372.59 um2   1,364.05 um2   the same       the same
Wire length                    46,030 um      45,784 um      the same       the same
============================== ============== ============== ============== ==============

The recovery is 112 cells, 8.5 um2 of cell area, 245 um of wire, and
0.018 mW (base) and 0.020 mW (fast) of power on the workload. The signed-off
write hold did not move, because its worst pins, on lanes 1 and 2, never had
a hold buffer. Timing by class (``make VARIANT=west timing-classes`` on the
sign-off runs), setup at SS and hold at FF, the worst classes:

================================ ============= ============= ========== ==========
Class, top, run 049              Setup, base   Setup, fast   Hold, base Hold, fast
================================ ============= ============= ========== ==========
SYSREF to falling capture        +81.8         +31.1         +464.8     +410.9
u_control                        +143.6        +39.0         +12.5      +12.5
crossings, set_max_delay         +169.5        +61.7         -          -
gearbox and de-mapper to samples +187.6        +83.0         +12.9      +12.9
release to SRAM read enables     +399.3        +294.7        +14.8      +14.8
SRAM read data to descrambler    +352.2        +247.6        +12.1      +12.1
partitions to SRAM write ports   +1,834.5      +1,555.6      +55.0      +55.0
scan ports                       +299.1        +226.8        +13.5      +13.5
Total                            +81.8         +31.1         +10.5      +10.5
================================ ============= ============= ========== ==========

Own checks
----------

``make VARIANT=west`` ran every own check, the floorplan check, views-check
and check-own-faults on this build. All passed:

.. code-block:: text

   west-check-capture-base       PASS  SS -5.6 to +30.2 ps, FF -2.0 to +6.4 ps, 0 bits outside
   west-check-clocks-base        PASS  skew 47.2 of 80 ps (core_clk SS), insertion 200.6 of 350 ps (core_clk SS)
   west-check-utilization        PASS  jrx_lane_west start 56.1% (56% +/- 1), jrx_top_west start 51.4% (52% +/- 1), aspect 0.86 (0.8 to 1.25), channels up to 1.182 of 10 um
   west-check-slvt               PASS  partition 0.0% of 28%, top with 4 partitions 0.3% of 28%
   west-check-flat-timing-base   PASS  setup +81.2 ps (func base SS core_clk), hold +11.4 ps (func base FF core_clk), 2 sessions
   west-check-flat-timing-fast   PASS  setup +30.5 ps (func fast SS core_clk), hold +11.4 ps (func fast FF core_clk), 2 sessions
   west-check-flat-timing-shift  PASS  setup +363.2 ps (shift SS path delay), hold +10.8 ps (shift FF cfg_clk), 2 sessions
   west-check-scan               PASS  jrx_lane_west 4 chains, jrx_top_west 20 chains shifted, 0 mismatches
   west-check-spares             PASS  jrx_lane 15 of 15 clusters complete, area 3.28%, largest distance 14.04 of 15 um, jrx_top 11 of 11 clusters complete, area 2.17%, largest distance 16.06 of 20 um
   west-check-gates              PASS  rtl, synthesized, routed: 0 misses in 5194647 cycles judged
   west-check-floorplan          PASS  check: jrx_top_west: all met
   west-views-check              PASS  views: 17 passed, 0 failed

The lane clocks' skew with the SRAM write ports stays 49.7 of 100 ps and
their insertion 222.2 of 595 ps at SS. Check-own-faults failed every check
on its bad input, 18 in all, the new case included:

.. code-block:: text

   faults: the top's routed DEF with one cell moved by 1 nm
   faults: layout-sums failed as it should:
   faults:   layouts: MISMATCH jrx_top_west rebuilt 75a53815f236c499, signed off 97187435a0a3fbe9

The per-bit capture tables rebuilt unchanged. The hand-off views were
rebuilt: the LEF is byte-equal to release 1.5's, and the GDS, netlist,
Liberty, SPEF and SDC views changed. The SDC views resolve each port's budget
from a reference register chosen on the routed trees, and their numbers moved
by up to 12.5 ps (the sample bus at FF); views-check shows that they time as
the layout does.

Not done
--------

The scan inputs' 64 hold buffers stay, as the plan gives. No ECO was needed.
The base grade's layout is the same database, so no separate base build was
made.
