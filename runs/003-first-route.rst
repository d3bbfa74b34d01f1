First clock trees and routing
=============================

Both levels were taken through clock trees, global and detailed routing to a
GDS, with ``BURST_POSITIONS`` at 132. Figures are at SS and FF with
parasitics extracted from the routed layout.

========== ============ =============== =============== ========= ==========
Level      Clock        Setup WNS ps    Hold WNS ps     Router    Cells
                        SS / FF         SS / FF         markers
========== ============ =============== =============== ========= ==========
jrx_lane   lane_clk     +254.0 / +331.7 +25.8 / +7.7    0         6,996
jrx_top    core_clk     -0.5 / +59.1    +35.6 / +11.2   3,164     9,205
           cfg_clk      +415.2 / +642.8 +50.2 / +18.6
           lane_clk0-3  +323.9 / +355.5 +54.0 / +17.6
========== ============ =============== =============== ========= ==========

The partition routed clean. Its lane clock reaches the 66 capture flops on a
branch of two stages from the pin, and each data bit passes five placed delay
cells, so that the capture budget lies between -5.5 and -2.7 ps at SS and
between -11.9 and -9.4 ps at FF, against +/-150 ps.

The top left 3,164 router markers, nearly all on the SRAM pin rows. Turned
R90 as the plan had it, each SRAM's M4 pins (0.024 um squares, 0.096 um
apart) lie along a horizontal edge and can only be reached from M5. The pin
and its via hold less than M4's minimum area of 0.002 um2, and a patch long
enough breaks the spacing to the next pin. The fix is to stand each SRAM
unrotated, with its pin edge facing the read side, which needs a north band
as tall as the SRAM (28 um). It is entered in the review table as C6.

Other misses of this run:

- Utilization grew to 61.7% in the partition and 56.6% in the north band,
  from a start at 56%, through the clock tree, the capture delay cells and
  about 470 hold buffers.
- The flow's constraints gave ``sysref`` and the AXI inputs their functional
  minimum input delays, so hold repair never covered shift mode, and flat
  shift timing missed hold by up to 33.7 ps at SS. The flow constraints now
  use shift mode's 0.
- Flat timing missed setup by 9.1 ps on the lane configuration crossing,
  whose bound named partition pins that the flat netlist does not have. The
  bound is now written between the clocks.
