West-entry derivative: sign-off at both grades
==============================================

The derivative's layouts of runs 038 (layout C) and 039 (attempt 5) were
signed off in their four configurations, each top given its own grade's
partition run, with ``--record``, and every own check ran on them at both
grades (``make VARIANT=west check-own``, ``views-check``,
``check-floorplan`` and ``check-own-faults``).

IR drop at the fast grade
-------------------------

The first sign-off of ``jrx_top_west_fast`` failed one item, the static drop
of VDD, on SRAM 3:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 340 s
           fail drop/VDD: 2.5544 % (at most 2.5), 17.9 mV at u_ebuf3/u_ram (79.084, 103.104)

The base grade passed at 2.40%, and release 1.4's top reached 1.79% at the
fast grade. Each SRAM's grid joins the top's through M6, and the derivative's
core pairs on M6 come every 9.664 um (a third of the partition pitch), so an
SRAM had three pairs over it, where release 1.4's had five. Each SRAM's own
grid now has M6 pairs every 5.4 um, level with the partitions' own M6 pairs,
whose heights the partitions' east pins keep free, so the partitions' wires
still pass over the SRAM between them. The top was built again from its grid
stage, and both top configurations were signed off again. The partition did
not change.

========================= ================ ================
Figure, jrx_top_west_fast Core pairs alone SRAM pairs added
========================= ================ ================
Drop of VDD               2.554%, SRAM 3   1.786%, SRAM 1
Drop of VSS               2.443%, SRAM 0   1.535%, SRAM 2
Setup WNS at SS           +39.2 ps         +31.2 ps
Hold WNS                  +10.3 ps         +10.5 ps
Power at TT               29.919 mW        29.879 mW
========================= ================ ================

Sign-off
--------

================== =============== =============== =============== ===============
Figure             jrx_lane_west   jrx_lane_west   jrx_top_west    jrx_top_west
                   1.0625 GHz      1.2 GHz         1.0625 GHz      1.2 GHz
================== =============== =============== =============== ===============
Verdict            PASS, 28        PASS, 28        PASS, 30        PASS, 30
Setup WNS at SS    +238.1 ps       +192.9 ps       +81.9 ps        +31.2 ps
Hold WNS           +8.3 ps         +8.3 ps         +10.5 ps        +10.5 ps
Power at TT (goal) 1.825 mW (2.03) 2.062 mW (2.29) 27.43 mW (31.9) 29.88 mW (36.0)
IR drop            0.193%          0.217%          1.680%          1.786%
Die area           1,970.3 um2     1,970.3 um2     12,191 um2      12,191 um2
================== =============== =============== =============== ===============

The partitions' record item was not applicable, because these runs wrote
their rows of ``runs/signoff.csv``. Timing by class (``make VARIANT=west
timing-classes``), setup at SS and hold at FF, worst classes only:

================================ =========== =========== ========== ==========
Class, top                       Setup, base Setup, fast Hold, base Hold, fast
================================ =========== =========== ========== ==========
SYSREF to falling capture        +81.9       +31.2       +464.9     +411.0
u_control                        +143.5      +38.9       +12.5      +12.5
crossings, set_max_delay         +169.9      +62.0       -          -
gearbox and de-mapper to samples +188.6      +84.0       +12.9      +12.9
release to SRAM read enables     +400.7      +296.1      +14.8      +14.8
SRAM read data to descrambler    +355.3      +250.7      +12.3      +12.3
partitions to SRAM write ports   +1,834.2    +1,555.2    +55.0      +55.0
Total                            +81.9       +31.2       +10.5      +10.5
================================ =========== =========== ========== ==========

================ =========== =========== ========== ==========
Class, partition Setup, base Setup, fast Hold, base Hold, fast
================ =========== =========== ========== ==========
outputs sts_*    +238.1      +192.9      +46.0      +46.0
outputs corr_*   +240.4      +195.2      +54.7      +54.7
inputs lane_data +284.8      +293.4      +403.1     +403.1
inputs scan_in   +1,489.2    +1,296.5    +8.3       +8.3
Total            +238.1      +192.9      +8.3       +8.3
================ =========== =========== ========== ==========

Own checks
----------

Every own check passed on the derivative at both grades:

========================= ===============================================================
Check                     Result
========================= ===============================================================
Capture budget, every bit -5.6 to +30.2 ps at SS, -2.0 to +6.4 ps at FF, both grades
Skew and insertion        core_clk and cfg_clk 47.5 of 80 ps, lane clocks 49.7 of 100 ps
                          with the SRAM write ports; insertion 200.8 of 350 ps (core_clk)
                          and 222.2 of 595 ps (lane clocks), at SS
Flat timing               func base +81.3 / +11.3 ps, func fast +30.6 / +11.3 ps,
                          shift +363.5 / +10.8 ps (setup at SS / hold at FF)
Utilization               partition 56.1%, top 51.4%, aspect 0.86, channels 1.182 um
SLVT                      0.0% partition, 0.3% in all
Scan                      4 and 20 chains, 0 mismatches
Reset states              0 unknown in 5,068 samples, RTL and synthesized
Spare clusters            partition 15 clusters, 3.28%, 14.04 of 15 um; top 11 clusters,
                          2.16%, 16.06 of 20 um
Clock gates               0 misses in 5,194,647 judged cycles
Views                     17 of 17: 16 timed, and the renamed views equal the signed-off
                          ones with no GDS name shared with release 1.4's but kit cells
                          and the empty SRAM
Floorplan                 both levels all met, capture flops within 2.4 um of their pins
                          and sample flops within 6.6 um, placed and routed
Faults                    every own check failed on its bad input, the two of
                          views-names and the two flop distances included
========================= ===============================================================

The per-bit capture tables are in ``doc/capture/`` and on the page
``doc/capture_west.rst``.
