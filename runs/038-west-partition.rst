West-entry partition: three pin plans
=====================================

The west-entry partition (``jrx_lane_west``) was laid out three times, each
through detailed routing, at the fast grade's constraints
(``make VARIANT=west lane-gds lane-views``). The first followed the reviewed
plan. The other two followed the top's attempts in run 039, which moved the
partition's other pins and its outline. Each layout took about two minutes.
The figures are the flow's own reports (``reports/summary.txt``), at the fast
grade, before sign-off.

=========================== ===================== ===================== =====================
Figure, 6_final             A: plan as reviewed   B: other pins east    C: taller, as built
=========================== ===================== ===================== =====================
Core                        73.44 x 25.38 um      73.44 x 25.38 um      69.984 x 26.73 um
Start utilization           56.3%                 56.3%                 56.1%
Other pins                  north edge, M5, east  east edge, M6         east edge, M6
                            32 um
Setup WNS at SS             +178.8 ps             +182.7 ps             +174.3 ps
Hold WNS at FF              +10.2 ps              +13.2 ps              +9.1 ps
Capture at SS               +17.6 to +20.2 ps     -7.6 to -5.7 ps       +15.6 to +17.4 ps
Capture at FF               -1.2 to +1.0 ps       -12.8 to -11.0 ps     -2.3 to -0.5 ps
Router violations           0                     0                     0
Routed utilization          67.2%                 66.9%                 67.0%
=========================== ===================== ===================== =====================

The partition routes cleanly in every plan, so its outline is set by the
top. Layout C's 132 east pins sit on every second or third of the 320 M6
tracks that neither its own M6 pairs nor the top's pairs over the SRAM cover:

.. code-block:: text

   flow: cell area 1049.2 um2, core 69.984 x 26.730 um, die 70.848 x 27.810 um
   flow: 132 east pins on 320 free M6 tracks, every 2.42

Layout C is the one signed off in run 040.
