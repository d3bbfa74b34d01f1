Release 1.2 baseline: where the power goes
==========================================

Release 1.1 was rolled into the sources (commit ``223b994``) and both levels
were built with release 1.1's flow settings, unchanged. The partition's
sources did not change, and its routed layout came out as run 017's. The top
was built from the rolled-in RTL in full, so its figures differ slightly from
the ECO top of runs 016 and 017 (37.72 mW against 37.57 mW, 9,821 placed
cells against 9,438). Both levels were signed off with ``--record`` into
``build/signoff/base-lane`` and ``base-top``: SIGNOFF PASS, 27 and 29 checks
passed (record not compared, since the run wrote it). ``make power-units``
gave the tables below from the runs' ``power/instances.tsv``.

Sign-off's figures
------------------

The workload ran 33,041.4 ns at the sign-off periods, with the activity of
100% of the pins (27,087 in the partition, 35,079 at the top), at TT. Each
SRAM counts with its Liberty model plus the assumed 2.0 mW, and each
partition with its own run's 2.257 mW.

============================ ========== ==========
Figure, mW                   jrx_lane   jrx_top
============================ ========== ==========
Total (``power_mw``)         2.257      37.723
Internal                     1.632      18.578
Switching                    0.624      1.597
Leakage                      0.001      0.519
Clock network                0.400      0.911
Sequential                   1.408      1.924
Combinational                0.449      1.520
Macros                       0          33.369
Energy of the workload, nJ   74.58      1,246.43
Energy a delivered bit, pJ   0.0252     0.4214
============================ ========== ==========

The workload delivers 30,808 valid cycles of 96 bits, 2,957,568 bits. At the
top the leakage is the SRAMs' model (0.129 mW each); the standard cells leak
0.006 mW at the top and 0.001 mW in the partition.

By unit
-------

.. code-block:: text

   power-units: jrx_lane, run build/signoff/base-lane, 2.257 mW (instances and additions 2.257 mW)
   unit                                  cells         mW   flops mW   share
   skew reserve                           1985     0.8282     0.7825   36.7%
   clock tree                               62     0.3824     0.0000   16.9%
   block alignment                         978     0.2600     0.1822   11.5%
   syndrome                                598     0.1461     0.0973    6.5%
   other                                   677     0.1326     0.0019    5.9%
   buffer write                            334     0.1270     0.1066    5.6%
   repair and port buffers                 875     0.0997     0.0000    4.4%
   decode                                  236     0.0897     0.0813    4.0%
   CRC-12                                  347     0.0723     0.0388    3.2%
   capture                                  66     0.0565     0.0565    2.5%
   burst locator                           954     0.0393     0.0386    1.7%
   records                                  91     0.0204     0.0204    0.9%
   configuration                            16     0.0029     0.0029    0.1%
   power-units: energy 74.58 nJ over 33041.4 ns, 30808 valid cycles, 2957568 bits, 0.0252 pJ/bit

   power-units: jrx_top, run build/signoff/base-top, 37.723 mW (instances and additions 37.723 mW)
   unit                                  cells         mW   flops mW   share
   SRAMs, assumed 2.0 mW each                      8.0000              21.2%
   SRAM 0                                   65     4.0858     0.0000   10.8%
   SRAM 2                                   65     4.0857     0.0000   10.8%
   SRAM 1                                   66     4.0854     0.0000   10.8%
   SRAM 3                                   65     4.0826     0.0000   10.8%
   partition 0                                     2.2572               6.0%
   partition 1                                     2.2572               6.0%
   partition 2                                     2.2572               6.0%
   partition 3                                     2.2572               6.0%
   repair and port buffers                3352     1.0425     0.0000    2.8%
   clock tree                              146     0.9002     0.0000    2.4%
   synchronizers and lane monitors        1389     0.6327     0.6154    1.7%
   read side and gearbox 1                 848     0.3456     0.2479    0.9%
   read side and gearbox 2                 850     0.3443     0.2479    0.9%
   read side and gearbox 3                 848     0.3385     0.2484    0.9%
   read side and gearbox 0                 850     0.3354     0.2466    0.9%
   de-mapper                               201     0.2368     0.1993    0.6%
   link control                            223     0.0772     0.0732    0.2%
   other                                   415     0.0456     0.0000    0.1%
   register file                           421     0.0456     0.0455    0.1%
   SYSREF capture                           21     0.0103     0.0103    0.0%
   power-units: energy 1246.43 nJ over 33041.4 ns, 30808 valid cycles, 2957568 bits, 0.4214 pJ/bit

Flop power is the share of the unit's power in its flops and clock gates.
The de-mapper carries the gearbox's output register, and each read side its
lane's share of the gearbox.

The largest consumers
---------------------

1. The SRAMs' clock pins, 16.3 mW. The Liberty model charges 1.345 pJ for
   each edge of ``rclk`` and of ``wclk``, so a read clock at 1.0625 GHz costs
   2.86 mW and a write clock at 398.4375 MHz 1.07 mW, used or not. The
   netlist feeds ``rclk`` from the core clock tree with no gate, and a lane
   reads in 3 of 8 cycles after release and in none before, so in the
   workload the read port works in 33% of its cycles.
2. The assumed SRAM power, 8.0 mW, which no design change moves.
3. The skew reserve, 0.83 mW of each partition's 2.257 mW, 3.3 mW at the
   top. Its 1,024 flops (16 words of 64 bits) shift in every lane cycle in
   FEC mode, and 95% of its power is in the flops, most of it the clock
   pin's internal power, which the data do not change. The 34 leaf buffers
   behind its gate draw another 0.2 mW.
4. The top's repair and port buffers, 1.04 mW, and its clock tree, 0.90 mW.
   The buffers sit on wide buses that carry data in every cycle (SRAM write
   data across the channels, read data and lane shares along the band).
   The lane monitors' 448 flops draw 0.63 mW, almost all clock power, while
   their counters and arrival registers hold in most cycles.

The specification's Power section takes these into its measures P1 to P3.
