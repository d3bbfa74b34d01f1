First synthesis and the search width
====================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) for the
first time, at full size, with ``BURST_POSITIONS`` at its planned value of 80.

============ ======== ========== ===================================
Level        Cells    Registers  Area
============ ======== ========== ===================================
jrx_lane     5,976    1,879      911.4 um2
jrx_top      5,707    1,825      907.8 um2 of its own, 917.3 um2 SRAMs
============ ======== ========== ===================================

Both levels are about a third of their planned size (20,000 cells a
partition, 14,000 at the top). The largest single block of the partition is
the skew reserve (1,024 flops), and the burst locator is under 1,000 cells.

The search width was then swept in a trial build, with the partition
synthesized as before:

================= ====== ====== ====== ======
BURST_POSITIONS   66     80     100    132
================= ====== ====== ====== ======
jrx_lane cells    5,947  5,976  6,034  6,126
================= ====== ====== ====== ======

The locator tests only the start positions of one residue modulo 17 in each
cycle (Indialite-JRX specification, FEC check and burst locator), so the
width moves the partition by 179 cells over its whole range. 132 brings the
partition nearest its planned size, and it was set as the default. No width
in the accepted range comes near 20,000 cells, and no logic was added to reach
a size. The floorplan derives the outline from these areas, so it comes out
smaller than the first estimate of 230 x 88 um.
