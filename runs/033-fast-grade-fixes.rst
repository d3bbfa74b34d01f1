Fast grade: status budget and SYSREF capture
============================================

The layout of run 032 was built again with its two fixes, and sign-off's
timing groups (``signoff run ... --only timing``) judged it at both grades:
``jrx_lane`` and ``jrx_lane_fast`` on the partition, ``jrx_top`` and
``jrx_top_fast`` on the top with the partition's new views. Like run 032,
this layout was built before the plan's review.

The fixes, each at its cause (Indialite-JRX specification, Closing the fast
grade):

- The partition's ``sts_*`` and ``corr_*`` outputs have an output delay of
  the lane period less half a core period (1,805.6 ps at 1.2 GHz, 2,039.2 ps
  at 1.0625 GHz), which leaves the partition half of the lane-to-core
  crossing bound. The configurations' port limits follow.
- At the top, the falling-edge SYSREF flop and its port buffer take SLVT
  (``SDFLx1`` in SLVT and ``BUFx4f`` in SLVT in place of ``BUFx2``), and the
  flop's clock takes one ``BUFx4f`` stage, which the clock stage adds until
  the flop is clocked at least 12.5 ps past the core clock's mean at SS. The
  flow measured 22.9 ps past the mean after one stage.

.. code-block:: text

   flow: u_sysref/fall_sample$_DFF_N_ SDFLx1_ASAP7_75t_R -> SDFLx1_ASAP7_75t_SL
   flow: sysref_port2087 BUFx2_ASAP7_75t_R -> BUFx4f_ASAP7_75t_SL
   flow: SYSREF falling-edge flop clocked 22.9 ps after the mean at SS, 1 stages

   port_skew/func/SS/core_clk 0.038088 ns (at most 0.041667), u_sysref/fall_sample$_DFF_N_/CLK at 0.2474, mean 0.2093
   port_skew/func/FF/core_clk 0.022524 ns (at most 0.041667), u_sysref/fall_sample$_DFF_N_/CLK at 0.1346, mean 0.1121
   setup/func/SS 0.021844 ns (at least 0), sysref to u_sysref/fall_sample$_DFF_N_/D

Sign-off measures the flop 38.1 ps past its own mean at SS after routing,
within its window of 5% of the period (41.7 ps at 1.2 GHz) by 3.6 ps. That
margin is thin and is watched in every later run. The next stage, from the
falling-edge flop to ``fall_retimed`` on the rising edge, lost the same delay
and is not among the worst paths.

Both levels met every timing item of sign-off at both grades:

=============================== ============ ============ ============ ============
Figure, sign-off timing         jrx_lane     jrx_lane     jrx_top      jrx_top
                                1.0625 GHz   1.2 GHz      1.0625 GHz   1.2 GHz
=============================== ============ ============ ============ ============
Setup WNS, every mode and       +229.9 ps    +184.6 ps    +72.5 ps     +21.8 ps
corner
Hold WNS                        +12.4 ps     +12.4 ps     +11.3 ps     +11.3 ps
Recovery, func SS               +485.7 ps    +485.7 ps    +628.3 ps    +523.7 ps
Removal, func FF                +27.4 ps     +27.4 ps     +55.5 ps     +55.5 ps
=============================== ============ ============ ============ ============

Against release 1.3's layouts at the fast grade (run 031), in sign-off's
timing:

=============================== =============== =============== =============== ===============
Figure, fast grade              jrx_lane, 031   jrx_lane, 033   jrx_top, 031    jrx_top, 033
=============================== =============== =============== =============== ===============
Setup WNS at SS                 +161.1 ps       +184.6 ps       -47.4 ps        +21.8 ps
Setup TNS, failing endpoints    0, 0            0, 0            -339.3 ps, 15   0, 0
Hold WNS at FF                  +11.2 ps        +12.4 ps        +9.5 ps         +11.3 ps
Recovery at SS                  +488.2 ps       +485.7 ps       +495.4 ps       +523.7 ps
Removal at FF                   +30.7 ps        +27.4 ps        +70.7 ps        +55.5 ps
=============================== =============== =============== =============== ===============

Against run 032, in the flow's timing after extraction:

=============================== =============== =============== =============== ===============
Figure                          jrx_lane, 032   jrx_lane, 033   jrx_top, 032    jrx_top, 033
=============================== =============== =============== =============== ===============
Setup SS, WNS and TNS           -9.7, -266.1    +164.5, 0       -39.8, -39.8    +19.9, 0
Hold FF                         +13.4           +12.3           +5.0            +11.2
Cells placed                    8,092           8,045           10,115          9,992
SLVT cells                      52 (0.6%)       3 (0.0%)        484 (4.8%)      394 (3.9%)
Core clock skew at SS           n/a             n/a             24.2            39.5
=============================== =============== =============== =============== ===============

The partition needed less repair once its outputs had a budget, and its
SLVT count fell from 52 to 3. The top's skew at SS grew by the delayed flop,
to 39.5 ps against the limit of 80 ps. Power, IR, the decks and the own
checks did not run on this layout; the whole sign-off of run 034 judged
them.
