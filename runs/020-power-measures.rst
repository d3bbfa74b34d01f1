Release 1.2, first layout of the power plan
===========================================

Both levels were laid out from the sources of the plan (the specification,
Power, measures P1 to P3) with the review's fixes in: the SRAM port gates
built from the strongest gate cell through the clock-gate wrapper's
macro-pin option (review finding R1 and R2). The flow kept the partition's
released core (31.536 x 59.400 um) instead of sizing it from the new cell
area, hung each SRAM read gate on the net of the nearest ungated register's
leaf buffer, and put each write gate after its branch's delay stages. Both
levels then ran through sign-off with ``--record`` into
``build/signoff/a1-lane`` and ``a1-top``, and ``make check-own views-check``
ran on the same layouts. The layout of each level took about a minute, so
the attempt was judged on sign-off's power of the routed layouts; no
estimate was taken at placement or after the clock tree.

Result
------

SIGNOFF PASS on both levels, with both power goals met at the first attempt.
The partition's run passed 27 checks, with goals 2 of 2, and the top's 29,
with goals 3 of 3. Every own check passed (7 of 7) and views-check passed 12
of 12.

============================ ============ ============ ============ ============
Figure                       jrx_lane     jrx_lane     jrx_top      jrx_top
                             run 019      run 020      run 019      run 020
============================ ============ ============ ============ ============
Power, mW (goal)             2.257        1.801        37.723       27.738
                                          (2.03)                    (31.9)
Internal, mW                 1.632        1.269        18.578       10.499
Switching, mW                0.624        0.531        1.597        1.518
Leakage, mW                  0.001        0.001        0.519        0.518
Clock network, mW            0.400        0.298        0.911        0.883
Sequential, mW               1.408        1.035        1.924        1.914
Combinational, mW            0.449        0.468        1.520        1.352
Macros, mW                   0            0            33.369       23.590
Energy a delivered bit, pJ   0.0252       0.0201       0.4214       0.3099
Setup at SS, ps              +252.5       +240.7       +22.6        +21.2
Hold, worst corner, ps       +8.4         +10.4        +11.9        +9.3
Static IR drop               0.169%       0.175%       2.21%        1.50%
Placed cells                 7,219        7,679        9,821        9,413
Cell area, um2               1,161.2      1,199.2      1,419.9      1,384.8
============================ ============ ============ ============ ============

Against release 1.1's sign-off (37.57 and 2.257 mW, runs 016 and 017), the
top is 26.2% lower and the partition 20.2%. The activity covered 100% of the
pins on both levels.

By unit
-------

.. code-block:: text

   power-units: jrx_lane, run build/signoff/a1-lane, 1.801 mW (instances and additions 1.801 mW)
   unit                                  cells         mW   flops mW   share
   skew reserve                           1925     0.4330     0.4110   24.0%
   clock tree                               62     0.2797     0.0000   15.5%
   block alignment                         997     0.2626     0.1800   14.6%
   syndrome                                608     0.1452     0.0953    8.1%
   repair and port buffers                1376     0.1344     0.0000    7.5%
   other                                   687     0.1324     0.0019    7.3%
   buffer write                            337     0.1312     0.1063    7.3%
   decode                                  233     0.0947     0.0869    5.3%
   CRC-12                                  337     0.0711     0.0386    4.0%
   capture                                  66     0.0542     0.0542    3.0%
   burst locator                           944     0.0393     0.0386    2.2%
   records                                  91     0.0203     0.0202    1.1%
   configuration                            16     0.0029     0.0029    0.2%
   power-units: energy 59.50 nJ over 33041.4 ns, 30808 valid cycles, 2957568 bits, 0.0201 pJ/bit

   power-units: jrx_top, run build/signoff/a1-top, 27.738 mW (instances and additions 27.738 mW)
   unit                                  cells         mW   flops mW   share
   SRAMs, assumed 2.0 mW each                      8.0000              28.8%
   SRAM 2                                   67     2.1143     0.0090    7.6%
   SRAM 3                                   67     2.1116     0.0089    7.6%
   SRAM 1                                   68     2.0988     0.0089    7.6%
   SRAM 0                                   67     2.0981     0.0089    7.6%
   partition 0                                     1.8008               6.5%
   partition 1                                     1.8008               6.5%
   partition 2                                     1.8008               6.5%
   partition 3                                     1.8008               6.5%
   repair and port buffers                2944     0.8816     0.0000    3.2%
   clock tree                              133     0.8370     0.0000    3.0%
   synchronizers and lane monitors        1398     0.6327     0.6152    2.3%
   read side and gearbox 2                 849     0.3446     0.2469    1.2%
   read side and gearbox 1                 860     0.3379     0.2451    1.2%
   read side and gearbox 3                 847     0.3358     0.2462    1.2%
   read side and gearbox 0                 849     0.3310     0.2433    1.2%
   de-mapper                               189     0.2280     0.1978    0.8%
   link control                            221     0.0772     0.0730    0.3%
   other                                   410     0.0501     0.0000    0.2%
   register file                           427     0.0459     0.0457    0.2%
   SYSREF capture                           21     0.0103     0.0103    0.0%
   power-units: energy 916.51 nJ over 33041.4 ns, 30808 valid cycles, 2957568 bits, 0.3099 pJ/bit

Each SRAM fell from 4.09 to 2.10 mW of Liberty power, 7.94 mW in all,
against the 7.67 mW that the plan expected for the read gates and 0.39 mW
for the write gates. The partition's skew reserve fell from 0.83 to 0.43 mW
and the partition's clock tree from 0.38 to 0.28 mW, 0.50 mW in all against
0.45 mW expected. Each partition's saving counts four times at the top.

What else changed
-----------------

The partition gained 460 placed cells, all of them hold buffers: 1,124
against 657, of which 599 sit on the skew reserve's stage-to-stage paths
against 191 before. Each bank now has a tree of its own behind its gate,
and the stages of a bank lie further apart than the neighbours of one shift
register did, so the builder's skew inside a bank takes more hold repair.
They cost 0.035 mW, which the table shows as repair buffers. The starting
utilization stays at 56.0% on the released core, since the synthesized
partition grew by 0.5 um2 only. Routing was clean on both levels.

At the top the four twin leaf buffers are gone. The read gates sit 4.7 to
7.3 um from the registers whose leaf nets feed them, and each write branch
settled at 5 delay stages, within 8.4 ps of the partition's insertion at SS.
The skew and insertion check gave core_clk 25.7 ps of skew and 213.3 ps of
insertion at SS, and 80.3 ps of skew in the worst lane clock at the top
(limit 100 ps), against 71.6 ps in release 1.1. The partition's own tree
read 65.7 ps of skew at SS.

What was not run
----------------

The partition's run started before the design description listed the two
detect-only tests again (commit ``8015adc``), so its testbench ran the
twelve runs with ``reset_lane`` and ``reset_cfg`` alone, without the
detect-only tests after them. The top's run, which started later, ran them,
as did a separate ``--only lock,design,bench`` run of the top. The
release run from a clean checkout runs everything on the final sources.
