Fast grade: first layout to the 1.2 GHz constraints
===================================================

Both levels were built from synthesis to the routed database with the
constraints of the fast grade (``make GRADE=fast``, the default from commit
``4f15dbc``), with the flow of release 1.3 otherwise unchanged, into a build
folder of their own. The partition's status and record outputs still had the
fixed 2,000 ps output delay of release 1.3. The figures are the flow's own
timing after extraction (``reports/6_final_timing.rpt``), not sign-off's.
This layout and the next (run 033) were built before the plan's review, to
size the plan.

Synthesis at 833.333 ps gave the same netlists within a few cells: 5,902
cells in the partition (5,913 at 1.0625 GHz) and 6,066 at the top. The
floorplans started at 56.0% and 51.3%, as before.

.. code-block:: text

   jrx_lane  6_final  SS setup -9.7/-266.1 hold 39.7/0.0  FF setup 75.1/0.0 hold 13.4/0.0  cells 8092
   jrx_top   6_final  SS setup -39.8/-39.8 hold 21.0/0.0  FF setup 12.2/0.0 hold 5.0/0.0   cells 10115

   lane_clk
         -9.7  depth  3  u_corr_record/corr_pattern[12]$_SDFFE_PP0P_/QN -> corr_pattern[12]
   core_clk
        -39.8  depth  1  sysref -> u_sysref/fall_sample$_DFF_N_/D
        104.8  depth 18  u_core_reset/stage2$_DFF_PN0_/QN -> u_read1/share_second[13]$_SDFF_PP0_/D

Only two classes missed, and both at an interface:

- In the partition, 48 of the 124 ``corr_*`` and ``sts_*`` outputs missed
  by up to 9.7 ps. Their output delay of 2,000 ps left the partition
  2,222.2 - 2,000 - 66.7 = 155.6 ps from its clock pin to the pins at
  450 MHz, where it had had 434.5 ps at 398 MHz. The fixed figure is the
  cause, so the constraint now gives the partition half of the one-core-cycle
  crossing bound at either grade (output delay = lane period less half a
  core period), which the top's flat timing then holds whole.
- At the top, only ``sysref`` to the falling-edge flop missed, by 39.8 ps.
  Its budget is 416.7 - 330 - 25 = 61.7 ps for the port buffer, the flop's
  setup and the flop's clock against the mean arrival. The path took 32.4 ps
  in the port buffer (``BUFx2``, RVT), 33.7 ps of setup in the scan flop
  (``SDFLx1``, RVT), and the flop's clock arrived 16.6 ps before the mean,
  on a leaf of its own.

Every other class met at SS and FF: the top's worst register path had
+104.8 ps, the release decision, the read path and the sample outputs among
them, and hold was met at both corners. SLVT was 0.6% of the partition's
cells and 4.8% of the top's own.

============================ =========================== ===========================
Figure                       jrx_lane                    jrx_top
============================ =========================== ===========================
Setup SS, WNS and TNS        -9.7 ps, -266.1 ps           -39.8 ps, -39.8 ps
Hold FF                      +13.4 ps                    +5.0 ps
Failing endpoints            48                          1
Cells placed                 8,092, 1,247.5 um2          10,115, 1,470.0 um2
SLVT                         52 (0.6%)                   484 (4.8%)
============================ =========================== ===========================

Run 033 takes both fixes. Sign-off did not run on this layout.
