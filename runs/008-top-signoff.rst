Sign-off of the top
===================

``signoff run signoff/jrx_top.toml --record`` ran on the layout of run 007,
with the AXI4-Lite port's constant and unread bits allowed, and ended in
SIGNOFF PASS with 29 checks passed. The frozen, antenna, rebuilt and faults
checks had nothing to judge. The levels check found the partition's passing
run (006) on the same GDS and RTL.

========================== ============ ==========================
Figure                     Value        Limit
========================== ============ ==========================
setup slack, SS            +16.9 ps     0
hold slack, FF             +10.4 ps     0
core_clk skew              20.5 ps      80 ps
core_clk latency           185.0 ps     350 ps
static IR drop             2.35%        2.5%
power, workload            37.4 mW      SRAMs 4 x 2.0 mW assumed
cells placed               9,281
lines and branches hit     100% / 99.3% 90%
mutants caught             28 of 30, 19 of 20 in control
router violations          0
DRC markers judged         0            22,476 stock markers not judged
die                        169.8 x 82.9 um
========================== ============ ==========================

The worst setup path is the half-cycle path from ``sysref`` to the
falling-edge SYSREF flop, which the Indialite-JRX specification, Budgets,
estimated at about 20 ps. The static drop of 2.35% rests on the assumed SRAM
power and is an estimate. The project's own checks, run on the same layouts,
pass except utilization (see the pending list).
