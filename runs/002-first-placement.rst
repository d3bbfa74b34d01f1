First placement of both levels
==============================

Both levels were placed at full size for the first time, with scan flops,
clock gates, 5% derates early and late, 10% on the SRAM and the setup
uncertainty of the limits, and timed at SS (0.63 V, 100 C) with estimated
wires. ``BURST_POSITIONS`` was still 80 in this run.

============ ========= ========== ============ ========== ============
Level        Cells     Area um2   Clock        WNS ps     Target ps
============ ========= ========== ============ ========== ============
jrx_lane     6,024     1,049.1    lane_clk     +283.7     -125
jrx_top      8,665     1,307.3    core_clk     -34.2      -47
                                  cfg_clk      +327.1     -94
                                  lane_clk0-3  +298.5     -125
============ ========= ========== ============ ========== ============

Every clock is within 5% of its period. The only failing path at the top ends
at the scan input of the falling-edge SYSREF flop::

    -34.2  depth  5  scan_in[0] -> u_sysref/fall_sample$_DFF_N_/SI
     62.2  depth  0  sysref -> u_sysref/fall_sample$_DFF_N_/D

The flow's constraints leave ``scan_en`` free, so the path from ``scan_in[0]``
is timed at the functional period into a falling-edge flop, with 30% of the
period taken outside. Sign-off's functional mode holds ``scan_en`` at 0, where
the path does not exist. The functional half-cycle path from ``sysref`` keeps
62 ps, against about 20 ps in the first estimate (Indialite-JRX
specification, Budgets).

The outline follows the synthesized areas: the partition is 37.6 x 51.6 um and
the die 168.1 x 76.7 um. The top's utilization outside the partitions is
47.2%, short of its 52% target, because the east column must be 10.8 um wide
for the 98 ordered pins of the sample bus and ``sysref`` on the south edge,
while its cells fill about 4.3 um. The miss is listed in the pending list.
