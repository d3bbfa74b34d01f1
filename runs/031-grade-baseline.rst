Release 1.3 at the 1.2 GHz grade
================================

The routed layouts of release 1.3 (commit ``50ecb5e``, built at 1.0625 GHz,
run 028) were timed at the fast grade's clocks with nothing else changed:
core_clk at 833.333 ps, cfg_clk at 1,666.667 ps and each lane clock at
2,222.222 ps. The constraints are those of commit ``4f15dbc``, which reads
the periods, setup uncertainties and lane window from the grade file that
JRX_GRADE names. Sign-off ran the timing and power groups of each level at
both grades, each run in a folder of its own under ``build/signoff/base13``,
with ``build``, ``lane_views`` and (fast top) ``lane_run`` given by ``-D``.
REL13 below stands for the build folder of run 028's checkout:

.. code-block:: text

   signoff run signoff/jrx_lane_fast.toml --only timing,power -D build=REL13/jrx_lane \
     --out build/signoff/base13/jrx_lane_fast -j 4
   signoff run signoff/jrx_lane.toml --only timing,power -D build=REL13/jrx_lane \
     --out build/signoff/base13/jrx_lane -j 4
   signoff run signoff/jrx_top_fast.toml --only timing,power -D build=REL13/jrx_top \
     -D lane_views=REL13/jrx_lane/views -D lane_run=build/signoff/base13/jrx_lane_fast \
     --out build/signoff/base13/jrx_top_fast -j 4
   signoff run signoff/jrx_top.toml --only timing,power -D build=REL13/jrx_top \
     -D lane_views=REL13/jrx_lane/views --out build/signoff/base13/jrx_top -j 4

Then ``make timing-classes`` timed each of the four runs' netlists and
parasitics, the top with the partition's Liberty views of run 028, for
example:

.. code-block:: text

   make timing-classes CLASSES_RUN=build/signoff/base13/jrx_top_fast CLASSES_GRADE=fast \
     CLASSES_VIEWS=REL13/jrx_lane/views

Sign-off's slack check
----------------------

At the base grade both levels pass. The top has run 028's figures, and the
partition +206.4 ps in place of +245.6 ps, because commit ``4f15dbc`` gives
its status and record outputs half a core cycle of the crossing bound at
either grade. At the fast grade the partition passes and the top fails
setup at SS:

.. code-block:: text

   jrx_lane_fast  PASS  slack  42 of 42 items passed
   jrx_top_fast   FAIL  slack  47 of 48 items passed
     fail setup/func/SS: -0.047355 ns (at least 0), u_monitor3/crc_errors[0]$_SDFFE_PP0P_/QN
       to u_monitor3/crc_errors[1]$_SDFFE_PP0P_/D; 15 of 4040 endpoints miss, by 0.3393 ns in all

=============================== ============== ============== ============== ==============
Figure                          jrx_lane base  jrx_lane fast  jrx_top base   jrx_top fast
=============================== ============== ============== ============== ==============
Setup WNS at SS                 +206.4 ps      +161.1 ps      +26.8 ps       -47.4 ps
Setup TNS at SS                 0              0              0              -339.3 ps
Failing setup endpoints         0              0              0              15
Hold WNS at FF                  +11.2 ps       +11.2 ps       +9.5 ps        +9.5 ps
Recovery at SS                  +488.2 ps      +488.2 ps      +600.0 ps      +495.4 ps
Removal at FF                   +30.7 ps       +30.7 ps       +70.7 ps       +70.7 ps
=============================== ============== ============== ============== ==============

Recovery and removal are from ``make timing-classes``. Its totals agree
with sign-off's to 0.1 ps in WNS and TNS and in the count of failing
endpoints at every level and grade. Its endpoint counts are larger than
sign-off's (4,231 against 4,040 at the top), since it counts every pin that
ends a timed path. Hold is the same at
both grades in every class but the falling SYSREF capture, whose hold is
counted from the falling edge.

Timing by class
---------------

Each cell gives the WNS in ps, the TNS in parentheses where it is negative,
and the failing endpoints of all. Each endpoint counts once, in the class of
its worst path, so an endpoint can change class between grades: two
``u_regs`` registers moved to the AXI4-Lite inputs at the fast grade. The
top:

================================ ============== ======================= ============= =============
Class                            Setup SS, base Setup SS, fast          Hold FF, base Hold FF, fast
================================ ============== ======================= ============= =============
SYSREF to rising capture         +349.7, 0/2    +245.1, 0/2             +25.7, 0/2    +25.7, 0/2
SYSREF to falling capture        +26.8, 0/2     -23.8 (-23.8), 1/2      +487.1, 0/2   +433.2, 0/2
rising capture to retiming       +533.4, 0/2    +428.8, 0/2             +19.7, 0/2    +19.7, 0/2
falling capture to retiming      +171.7, 0/2    +121.0, 0/2             +24.4, 0/2    +24.4, 0/2
release to SRAM read enables     +187.5, 0/8    +82.9, 0/8              +45.0, 0/8    +45.0, 0/8
SRAM read address                +562.8, 0/24   +458.2, 0/24            +14.4, 0/24   +14.4, 0/24
SRAM read data to descrambler    +292.7, 0/975  +188.1, 0/975           +9.8, 0/975   +9.8, 0/975
gearbox and de-mapper to samples +119.6, 0/563  +15.0, 0/563            +13.3, 0/563  +13.3, 0/563
AXI4-Lite inputs                 +251.3, 0/69   +42.1, 0/71             -             -
AXI4-Lite outputs                +603.1, 0/30   +393.9, 0/30            +44.7, 0/30   +44.7, 0/30
lane data to partitions          +313.7, 0/264  +322.3, 0/264           +424.4, 0/264 +424.4, 0/264
partitions to SRAM write ports   +1940.5, 0/288 +1661.6, 0/288          +9.5, 0/288   +9.5, 0/288
scan ports                       +228.2, 0/40   +155.9, 0/40            +19.3, 0/40   +19.3, 0/40
crossings, set_max_delay         +177.0, 0/191  +69.1, 0/192            -             -
recovery and removal             +600.0, 0/44   +495.4, 0/44            +70.7, 0/40   +70.7, 0/40
spare cells                      +301.4, 0/38   +250.7, 0/38            +14.1, 0/38   +14.1, 0/38
u_cfg_reset                      +1683.5, 0/1   +1474.3, 0/1            +17.0, 0/1    +17.0, 0/1
u_control                        +68.9, 0/110   -35.7 (-58.5), 2/110    +15.6, 0/110  +15.6, 0/110
u_core_reset                     +740.0, 0/1    +635.4, 0/1             +24.0, 0/1    +24.0, 0/1
u_demapper                       +514.0, 0/2    +409.4, 0/2             +22.6, 0/2    +22.6, 0/2
u_monitor0                       +175.3, 0/200  +70.7, 0/200            +13.1, 0/200  +13.1, 0/200
u_monitor1                       +128.9, 0/200  +24.3, 0/200            +11.3, 0/200  +11.3, 0/200
u_monitor2                       +110.5, 0/200  +5.9, 0/200             +13.9, 0/200  +13.9, 0/200
u_monitor3                       +57.3, 0/200   -47.4 (-256.9), 12/200  +13.9, 0/200  +13.9, 0/200
u_read0                          +159.7, 0/201  +55.1, 0/200            +10.4, 0/208  +10.4, 0/208
u_read1                          +289.1, 0/143  +184.5, 0/143           +14.7, 0/207  +14.7, 0/207
u_read2                          +336.0, 0/144  +231.4, 0/144           +15.7, 0/208  +15.7, 0/208
u_read3                          +168.2, 0/206  +63.6, 0/206            +14.3, 0/208  +14.3, 0/208
u_regs                           +323.9, 0/73   +1449.8, 0/71           +16.8, 0/142  +16.8, 0/142
u_sysref                         +385.1, 0/8    +280.5, 0/8             +20.8, 0/8    +20.8, 0/8
All endpoints                    +26.8, 0/4231  -47.4 (-339.3), 15/4231 +9.5, 0/4173  +9.5, 0/4173
================================ ============== ======================= ============= =============

The partition:

======================== =============== =============== ============= =============
Class                    Setup SS, base  Setup SS, fast  Hold FF, base Hold FF, fast
======================== =============== =============== ============= =============
inputs lane_data         +295.8, 0/66    +304.4, 0/66    +402.6, 0/66  +402.6, 0/66
inputs scan_in           +1497.5, 0/4    +1304.8, 0/4    +11.2, 0/4    +11.2, 0/4
outputs ebuf_*           +881.0, 0/71    +602.0, 0/71    +38.9, 0/71   +38.9, 0/71
outputs sts_*            +206.4, 0/7     +161.1, 0/7     +49.5, 0/7    +49.5, 0/7
outputs corr_*           +208.3, 0/42    +163.0, 0/42    +59.4, 0/42   +59.4, 0/42
outputs scan_out         +1461.0, 0/4    +1268.3, 0/4    +64.3, 0/4    +64.3, 0/4
crossings, set_max_delay +443.2, 0/3     +443.2, 0/3     -             -
recovery and removal     +488.2, 0/4     +488.2, 0/4     +30.7, 0/2    +30.7, 0/2
jrx_lane registers       +1767.6, 0/8    +1488.7, 0/8    +23.3, 0/8    +23.3, 0/8
spare cells              +2239.7, 0/28   +1960.7, 0/28   +17.0, 0/28   +17.0, 0/28
u_block_align            +1386.2, 0/450  +1107.2, 0/450  +15.9, 0/450  +15.9, 0/450
u_burst_locator          +1202.3, 0/160  +923.4, 0/160   +17.7, 0/160  +17.7, 0/160
u_capture                +2214.6, 0/66   +1935.7, 0/66   +20.8, 0/66   +20.8, 0/66
u_config                 +2167.5, 0/5    +1888.5, 0/5    +20.8, 0/6    +20.8, 0/6
u_corr_record            +1727.0, 0/84   +1448.0, 0/84   +17.3, 0/84   +17.3, 0/84
u_crc12_check            +1534.5, 0/118  +1255.6, 0/118  +16.2, 0/118  +16.2, 0/118
u_ebuf_write             +1539.9, 0/271  +1260.9, 0/271  +16.5, 0/271  +16.5, 0/271
u_fec_syndrome           +1418.8, 0/286  +1139.8, 0/286  +16.5, 0/286  +16.5, 0/286
u_sh_decode              +1827.5, 0/186  +1548.5, 0/186  +15.6, 0/186  +15.6, 0/186
u_skew_reserve           +1703.2, 0/2049 +1424.3, 0/2049 +13.7, 0/2049 +13.7, 0/2049
All endpoints            +206.4, 0/3912  +161.1, 0/3912  +11.2, 0/3908 +11.2, 0/3908
======================== =============== =============== ============= =============

Reading of the failures
-----------------------

Three classes fail at 1.2 GHz, all at the top, and the partition keeps
161.1 ps on its status outputs, which the fast grade's constraint gives half
a core cycle.

- ``u_monitor3`` (12 endpoints, -47.4 ps, TNS -256.9 ps). The 16-bit CRC
  error counter carries through 15 cells in series from ``crc_errors[0]``,
  822.5 ps from clock to D, a ripple form that met the 941 ps period. The
  other three monitors have the same counter and pass by 5.9 to 70.7 ps,
  the difference lying in placement and wire.
- ``u_control`` (2 endpoints, -35.7 ps). The lane distance
  ``distance <= cfg_offset - arrival`` takes ``u_regs/offset`` from cfg_clk
  into core_clk, timed in one core cycle since the two clocks are related.
- SYSREF to the falling capture (1 endpoint, -23.8 ps). The falling-edge
  flop has half a core cycle, 416.7 ps, of which the SYSREF input budget
  takes a fixed 330 ps, so the faster clock takes 50.6 ps from a path that
  had 26.8 ps. This is the path that the fresh layout at the fast grade also
  missed (-39.8 ps at the flow's own timing).

The thinnest passing classes at the fast grade are ``u_monitor2`` (+5.9 ps),
the gearbox and de-mapper (+15.0 ps) and ``u_monitor1`` (+24.3 ps).

Power at TT
-----------

=============================== ============== ============== ============== ==============
Figure                          jrx_lane base  jrx_lane fast  jrx_top base   jrx_top fast
=============================== ============== ============== ============== ==============
Power check                     PASS           FAIL           PASS           FAIL
Total, as sign-off gives it     1.837 mW       1.837 mW       20.694 mW      20.69 mW
Internal                        1.297 mW       not given      10.611 mW      not given
Switching                       0.539 mW       not given      1.563 mW       not given
Leakage                         0.001 mW       not given      0.520 mW       not given
Goal                            2.03 mW        2.29 mW        31.9 mW        36.0 mW
=============================== ============== ============== ============== ==============

Power runs with ``--only power``, which simulates the workload itself, so
no other group is needed. At the fast grade it failed because the
workload still runs at the base grade's periods, so its figures are the base
grade's and no power was measured at 1.2 GHz:

.. code-block:: text

   fail period/lane_clk: the workload workload runs lane_clk at 2.5098 ns, and the mode func signs
     it off at 2.2222 ns; pass the bench that period in power.workload
   fail period/core_clk: the workload test=workload runs core_clk at 0.94118 ns, and the mode func
     signs it off at 0.83333 ns; pass the bench that period in power.workload

The fast configurations set no ``power.workload``, and the bench's
workload takes ``+period_ns=0.941176`` from ``design.json``. The top's
figure counts its own cells and its macros as their Liberty gives them
(16.39 mW of macro power). The partitions' power from their own runs
(4 x 1.837 mW) was not added in these runs, so the base top's total is
20.694 + 7.347 = 28.041 mW, run 028's figure. Scaled by the clock at the
same energy a cycle, with leakage held, the fast grade would take about
2.07 mW in the partition and 30.6 to 31.6 mW at the top (the SRAMs held at
2.0 mW each, or scaled too), within the goals of 2.29 and 36.0 mW. These
are estimates, not sign-off figures.

Not run or not checked
----------------------

Only the timing and power groups ran, so this record signs nothing off.
Flat timing across the hierarchy, the capture budget and the clock checks
were not run at the fast grade. Power at 1.2 GHz waits for a workload at the
fast periods in the fast configurations. The SRAM's timing view is typical
only, so its paths are estimates at both corners.

Power at 1.2 GHz, measured later
--------------------------------

Once the fast configurations ran the workload at ``+period_ns=0.833333``
(commit ``ca36355``), the power group alone ran again on release 1.3's
layouts with the same ``-D`` settings, the partition first:

.. code-block:: text

   jrx_lane_fast  PASS  power  3 of 3 items passed    power_mw=2.0744
   jrx_top_fast   PASS  power  8 of 8 items passed    power_mw=22.269

As at the base grade, the top's figure leaves out the partitions' own runs,
so release 1.3 takes 22.269 + 4 x 2.0744 = 30.567 mW at the fast grade,
against the goal of 36.0 mW, and its partition 2.074 mW against 2.29 mW.
These replace the estimates above as the first column of the power tables.
