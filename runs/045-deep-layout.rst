Deep-buffer derivative: first layouts
=====================================

Both levels were built from the reviewed plan at the fast grade's flow
constraints (``make VARIANT=deep``, 4 threads): the partition with 226 rows
at release 1.4's width, and the top with the taller SRAMs at release 1.4's x
and a 10.368 um east column. The floorplan check met every item on both
placed levels (starts 55.9% and 51.7%, aspect 2.45, capture flops within
2.47 um of their pins, sample output flops within 7.29 um of theirs, write
port level with the 128x64's pins).

Partition, first layout
-----------------------

The routed partition met its own timing (+173.0 ps setup at SS, +10.3 ps hold
at FF, no router violation), but the top placed against its views missed the
flow's one-cycle bound on ``scan_en`` by 122 ps:

.. code-block:: text

   -121.9  depth  4  scan_en -> u_lane3/scan_en
      118.4 ^ u_lane3/scan_en (jrx_lane_deep)
                     833.3  833.3   max_delay
                    -836.8   -3.5   library setup time

The partition's view gave ``scan_en`` a setup of 823 to 887 ps (release 1.4:
497 to 561 ps). Inside the partition the enable ran through its port buffer
and a chain of ten buffers and inverters that the placer's repair had made,
878 ps to the last of 1,925 scan flops, which the partition's own bound of one
lane cycle accepts. The partition's settings now name ``scan_en`` as a tree
port. Global placement keeps its repair off that net, and the reset-tree
builder gives it BUFx4f leaves for 12 loads within 30 um and BUFx12f trunks
(293 buffers).

.. code-block:: text

   flow: reset tree reset_tree21 on scan_en from scan_en, 1925 loads, 293 buffers

==================================== ================== ==================
Figure                               First layout       Scan enable tree
==================================== ================== ==================
``scan_en`` setup in the SS view     823.1 to 886.8 ps  401.4 to 464.3 ps
Top's ``scan_en`` bound at placement -121.9 ps          +125.7 ps
Partition cells, routed              8,226              8,469
Cell area, routed                    1,278.9 um2        1,294.0 um2
Setup / hold, 6_final, SS            +173.0 / +34.1 ps  +170.4 / +33.9 ps
Setup / hold, 6_final, FF            +263.1 / +10.3 ps  +263.3 / +9.4 ps
Capture budget, SS                   +11.8 to +15.1 ps  +6.8 to +10.3 ps
Capture budget, FF                   -2.9 to -0.3 ps    -4.4 to -1.2 ps
Router violations                    0                  0
==================================== ================== ==================

Release 1.4's and 1.5's DEFs did not change with the tree port, which their
settings do not name.

Top
---

The top was built once, after the review's RTL fixes (run 044) and with one
more M5 pair at the east edge (review R11).

========== =================== ========== ========== ========== ============ ===================
Stage      Setup SS            Hold SS    Setup FF   Hold FF    Cells        Overflow, violations
========== =================== ========== ========== ========== ============ ===================
3_place    -12.7 (SYSREF fall) -7.7       +26.1      -10.2      8,959
4_cts      +38.6               +25.7      +44.9      +10.1      9,246
5_1_grt    +16.4               +27.6      +36.7      +10.1      9,931        overflow 0
5_2_route  +17.9               +28.5      +32.8      +9.9       9,931        0 violations
6_final    +18.9               +28.8      +39.7      +10.3      9,931
========== =================== ========== ========== ========== ============ ===================

The placement figures are before the tree, with ideal clocks. The clock
stage gave each write branch four BUFx4f stages and the falling-edge SYSREF
flop two:

.. code-block:: text

   flow: lane 0 write clock, 4 stages, 3.3 ps early at SS, 4.6 ps at FF
   flow: lane 2 write clock, 4 stages, 7.6 ps early at SS, 7.1 ps at FF
   flow: SYSREF falling-edge flop clocked 32.1 ps after the mean at SS, 2 stages

Global route left no overflow. Its most crowded tiles (19 of 14 horizontal
tracks) lie at the north band's east end under the register file, and
detailed routing cleared them. Routed utilization by region: channels 73.4 to
76.5% with their SRAMs, north band 47.0%, east column 48.2%, south rows 12.6%.
The channels hold 248.4 um2 of rows above each SRAM, against 284.9 um2 in
release 1.4, and route without violations.

Judgement before sign-off
-------------------------

``signoff run --only timing,ir,power`` on each configuration, with its own
output folder, gave these figures before the whole sign-off (run 046):

==================== ================= ================= ================= =================
Figure               jrx_lane_deep     jrx_lane_deep     jrx_top_deep      jrx_top_deep
                     1.0625 GHz        1.2 GHz           1.0625 GHz        1.2 GHz
==================== ================= ================= ================= =================
Setup WNS            +236.2 ps         +190.9 ps         +80.5 ps          +29.0 ps
Hold WNS             +8.5 ps           +8.5 ps           +10.5 ps          +10.5 ps
Static IR drop       0.160%            0.181%            1.476%            1.664%
==================== ================= ================= ================= =================

Hold at the SRAMs' write pins is +23.2 ps at FF at both grades (review R13).
The views check passed 17 of 17 items, and its GDS names item found 18 routed
vias whose names the derivative shares with releases 1.4 and 1.5, each with
the same content.

Routed DEFs: ``jrx_lane_deep`` ``43ed5238``, ``jrx_top_deep`` ``06d65a29``,
rebuilt equal from the integrated tree. No ECO was needed.

A rebuild of release 1.5's west top while three other jobs loaded the machine
gave another DEF (``72d24951``): the detailed router placed one via
differently from the same global route. Run again alone it gave ``7312090a``.
The cause was not found, so the release builds run with no other job beside
them.
