Sign-off of the partition
=========================

``signoff run signoff/jrx_lane.toml --record`` ran on the partition of the
second routing run, and ended in SIGNOFF PASS with 26 checks passed. The
frozen, macros, antenna, rebuilt, levels, goals and faults checks had nothing
to judge, and the record check wrote ``runs/signoff.csv``.

A run on the same layout just before it had failed two checks. The crossings
check found nothing under the pending rows for the reset synchronizer, whose
bypass now stands in fixed cells, so the rows were removed. The record check
had no row yet.

========================== ============ ==========================
Figure                     Value        Limit
========================== ============ ==========================
setup slack, SS, func      +241.3 ps    0
hold slack, FF             +13.8 ps     0
lane_clk skew              56.9 ps      100 ps
lane_clk latency           182.8 ps     595 ps (with the top's)
static IR drop             0.16%        0.5%
power, workload            2.23 mW
cells placed               7,192
utilization                62.4%        56% at the start (55.9%)
lines and branches hit     100% / 98.6% 90%
mutants caught             28 of 30, 19 of 20 in control
router violations          0
DRC markers judged         0            8,441 stock markers not judged
========================== ============ ==========================

The gate-level runs passed from zeros, ones and three random seeds on both
the synthesized and the final netlists, and equivalence, the RTL check and
LVS passed. The two branches that the runs do not reach are the hold arms of
the CRC-12 check and the syndrome unit, which an enabled check never takes.
