West-entry top: five floorplans judged at global route
======================================================

The west-entry top (``jrx_top_west``) was built from the reviewed plan and
then changed four times, each time at the cause that the global or the
detailed route showed. Every attempt was judged at global route, and
detailed routing started only with no overflow and timing nearly met. The
figures are the flow's own reports at the fast grade (its flow constraints,
both corners), by clock group, and no sign-off run was made of attempts 1
to 4. Run 040 gives the timing by class of attempt 5.

Attempt 1, the plan as reviewed
-------------------------------

SRAMs unturned with their pins facing the partitions, the partitions' 61
other pins on their north edges, rows in the 2.532 um channels, test pins on
the north edge, placement density 52%. Global routing ended congested, with
357 gcells over capacity, all between x = 74.7 and 80.9 um: the gap between
the partitions and the SRAMs, and the channels' east ends. The placer had put
36% of the read sides' cells west of the SRAMs, some as far as x = 2.9 um,
because the SRAMs' pins faced west.

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:35 usage:48 congestion:13
       bbox = (76.9500, 117.9900) - (77.5200, 118.8000) on Layer -

Attempt 2, SRAMs mirrored
-------------------------

Each SRAM turned MY, so that its pins face the east column and its read side
and write mask ties stand there. Test pins on the south edge under the east
column, placement density 60%. Global routing finished with no overflow, and
setup held, but hold at FF failed on the SRAMs' write pins of lanes 0 to 2:

.. code-block:: text

   lane_clk2        FF          353.0      0.0       0      -13.5   -155.3      34
   -13.5  depth  0  u_lane2/ebuf_wdata[5] -> u_ebuf2/u_ram/wdata_in[5]

The write clock branches, balanced to within 3 ps of the partitions'
insertion at placement, ran about 90 um around their partitions, and their
routed delay came out later than placement estimated. The write nets were
also kept from repair, as in release 1.4.

Attempt 3, write clocks a stage early
-------------------------------------

Each write branch stops one stage (20 ps) short of its partition's insertion
at SS, repair may buffer the write nets, which now cross the SRAM to rows on
its east side, and the SYSREF flop's clock targets 40 ps after the mean,
because it stands beside the core clock's root. Global routing: no overflow,
setup +30.8 ps at SS, hold +11.0 ps at FF, the lane clocks +22.7 to +26.4 ps
at FF. Detailed routing left 1,164 violations, 1,090 of them in the channels,
on M4 and M2, where the partitions' north pins, the channel rows' cells and
the wires east all meet in 2.5 um.

Attempt 4, partition pins east
------------------------------

The partitions' other pins moved to their east edges on M6 (run 038, layout
B), so that their wires cross the SRAMs on M6, and the partitions moved up to
y = 2.304 um, on both the M4 and the M6 tracks. Global routing ended congested
again, now from the cells that the placer still put in the channels:

.. code-block:: text

   [WARNING GRT-1285] 702 nets must cross the edge of the area from (0.0, 0.0) to (77.0, 119.1) um,
   but at these settings the router counts 528 tracks across it, so the route can't finish.

A cell west of the SRAMs reaches the east column only through a channel,
whose tracks are few.

Attempt 5, no logic west of the SRAMs
-------------------------------------

The partitions grew to 27.81 um of height and narrowed to 70.848 um (run 038,
layout C), which leaves 1.182 um channels and widens the east column from
15.2 to 18.7 um. No rows stand west of the SRAM column but the strip of port
buffers, and the placement density is 70%.

.. code-block:: text

   flow: lane pitch 28.992 um, channel 1.182 um, SRAM -0.096 um from its partition's origin
   flow: cells 1091.9 um2, SRAMs 936.3 um2, east column 18.688 um wide, die 102.384 x 119.070 um, aspect 0.86
   flow: lane 0 write clock, 2 stages, 25.8 ps early at SS, 13.0 ps at FF
   flow: SYSREF falling-edge flop clocked 36.0 ps after the mean at SS, 2 stages

Comparison
----------

=============================== ========= ========= ========= ========= =========
Figure, flow reports            1         2         3         4         5
=============================== ========= ========= ========= ========= =========
Global route overflow           357 over  0         0         congested 0
                                gcells                        at x=77
Setup WNS at SS, after GR       -         +8.7 ps   +30.8 ps  -         +42.7 ps
Hold WNS at FF, after GR        -         -13.5 ps  +11.0 ps  -         +10.5 ps
Router violations               -         -         1,164     -         0
Cell area after GR              -         1,474 um2 1,549 um2 -         1,371 um2
Channels' utilization           46-54%    41-52%    43-53%    29-52%    0%
East column's utilization       56%       60%       62%       -         61%
=============================== ========= ========= ========= ========= =========

Attempt 5 routed with no violation and met timing in the flow's report (setup
+36.5 ps at SS and hold +10.5 ps at FF after the final stage). It is the
layout signed off in run 040. The starting utilization of the top is 51.4%,
within its point. The east column alone starts at about 57% and holds 61.9%
once routed.
