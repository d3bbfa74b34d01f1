Release 1.3 base: reset trees and spare cells
=============================================

Both levels were laid out again from release 1.2's sources with the reset
trees and the spare clusters of the specification, on the same floorplan,
and signed off with ``signoff run ... --record`` into
``build/signoff/lane13`` and ``build/signoff/top13``. A comparison build with
``make SPARES=0`` laid out the same flow without spares, and a partial
sign-off (``--only power,ir,slack,placement``) measured it. The reset report
ran on release 1.2's layouts (run 021) and on the new ones.

Three layouts were taken back before these:

- The first reset trees held every level of a tree to a 30 um spread, so
  the trunks, whose buffers lie across the die, were split into chains of
  single buffers: 745 buffers on one net of the core reset, and the top
  missed setup by 5.6 ns before routing. The spread now limits only the
  leaf groups, and trunks group by count.
- In the partition the synchronizer drives 12 loads, which fit one group,
  and the datapath reset comes from the register ``u_config/rst_n``. Without
  a tree on that register, repair left its 562 loads up to 867.6 ps from the
  clock at SS, 6 cells deep. With one, 620.8 ps and 7 cells deep, so the
  register is a root.
- At the top a cover radius of 16 um left 12 registers of ``u_read2``,
  ``u_read3`` and ``u_monitor3`` up to 22.09 um from a complete cluster of
  their clock, against D of 20 um, because repair and legalization move the
  registers after the cover. A radius of 14 um gives 20 clusters and
  19.17 um.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS jrx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Before and after the spares, with release 1.2 (run 021) as the start. The
power of the comparison top counts the four partitions at the comparison
partition's figure.

=============================== ============== ============== ==============
Figure                          Release 1.2    1.3, no spares 1.3 base
=============================== ============== ============== ==============
jrx_lane power at TT            1.801 mW       1.793 mW       1.837 mW
jrx_top power at TT             27.738 mW      27.80 mW       28.041 mW
jrx_lane setup SS, hold FF      +240.7, +10.4  +242.3, +9.9   +245.6, +11.2
jrx_top setup SS, hold FF       +21.2, +9.3    +24.8, +11.4   +26.8, +9.5
jrx_lane IR drop                0.175%         0.161%         0.153%
jrx_top IR drop                 1.50%          1.49%          1.50%
jrx_lane cells placed           1,199.2 um2    1,201.5 um2    1,245.6 um2
jrx_top cells placed            1,384.8 um2    1,430.4 um2    1,473.2 um2
jrx_lane core, routed           64.9%          65.0%          67.4%
jrx_top north band, routed      50.9%          51.7%          53.5%
jrx_top channels, routed        70.0 to 71.6%  71.0 to 72.7%  71.8 to 73.8%
jrx_top east column, routed     37.9%          38.9%          40.3%
=============================== ============== ============== ==============

The starting utilization is judged at the floorplan, before the spares
exist, and stays at 56.0% and 51.4% with the aspect at 2.45. The spares cost
0.044 mW in each partition and 0.066 mW in the top's own cells, 0.24 mW in
all, against the plan's 0.27 mW, and both power goals (2.03 mW and
31.9 mW) are met. The placed cell areas of the release 1.2 column are the
flow's own report.

Spares
------

``make check-spares`` on the routed DEFs:

.. code-block:: text

   spares: PASS jrx_lane: 14 clusters, 14 complete, 252 spare cells, 36.946 um2 (3.06% of the standard cells), largest distance 13.45 um (u_capture/raw_word[40]$_DFF_P_ on lane_clk to cluster 01), D 15 um
   spares: PASS jrx_top: 20 clusters, 20 complete, 360 spare cells, 52.780 um2 (3.72% of the standard cells), largest distance 19.17 um (u_monitor3/fec_corrected[0]$_SDFFE_PP0P_ on core_clk to cluster 18), D 20 um

At the top both clocks are covered: 1,659 ``core_clk`` registers within
19.17 um and 73 ``cfg_clk`` registers within 16.7 um of a complete cluster
with a spare flop on their clock. Seven clusters have a ``cfg_clk`` flop.
The spare scan flops are on the chains, 28 in the partition and 40 at the
top, and the scan check shifted every chain with no mismatch.

Reset distribution
------------------

``make reset-report``, release 1.2's layouts against the base's. Arrival of
the release at the loads, late, from the clock's source edge:

=============================== ================= ================= ==========
Root and corner                 Release 1.2       Release 1.3       Cells in
                                max, spread (ps)  max, spread (ps)  series
=============================== ================= ================= ==========
``u_core_reset`` at SS          880.8, 541.8      677.8, 309.7      14 to 9
``u_core_reset`` at FF          451.9, 276.2      372.2, 189.0      14 to 9
``u_cfg_reset`` at SS           483.4, 121.1      478.5, 71.5       3 to 4
``u_config/rst_n`` at SS        637.2, 315.7      620.8, 330.4      4 to 7
``u_config/u_reset_sync`` at SS 441.2, 64.8       441.4, 64.5       1 to 1
=============================== ================= ================= ==========

The core reset now reaches its 1,015 loads through 171 buffers in trees
instead of 114 in chains. Sign-off's recovery and removal slack:

=========================== ================== ==================
Check                       Release 1.2        Release 1.3
=========================== ================== ==================
jrx_top recovery SS, FF     +260.9, +583.4 ps  +600.0, +747.3 ps
jrx_top removal SS, FF      +111.5, +48.0 ps   +148.4, +70.7 ps
jrx_lane recovery SS, FF    +487.2, +540.7 ps  +488.2, +543.4 ps
jrx_lane removal SS, FF     +89.9, +34.8 ps    +81.4, +30.7 ps
=========================== ================== ==================

The partition's recovery and removal endpoints are its synchronizers' own
flops, which the trees do not reach. Repair added no buffer on the tree
nets. It sized all 72 of the partition's tree buffers down to ``BUFx2`` and
kept 153 of the top's 176 at their planned ``BUFx4f`` and ``BUFx12f``.

Own checks
----------

``make check-own`` passed all 9 checks, the spare check and the clock gate
check among them (0 misses in 2,264,129 judged cycles on the RTL and
1,465,259 on each netlist).

Not checked here: the release's clean rebuild, which run 028 makes.
