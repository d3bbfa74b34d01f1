Release 1.6: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 THREADS=4`` ran in a clean
checkout of the release commit ``0acd45d``, with an empty build folder. It
built the six levels of the three variants once (158 stages in 6 min 40 s),
signed off the twelve configurations with ``--release``, each into its own
folder under ``build/signoff/full`` and each top with the partition run of its
own variant and grade, and ran the own checks of the three variants, one line
each. All 58 steps passed in 80 min 39 s. CI ran beside it in another clean
clone (29 of 29 steps passed in 14 min 38 s, 877 s summed over the steps, with
an empty HOME), on a commit whose later changes are documents only.

.. code-block:: text

   signoff:   build                         PASS  158 stages run, 6 min 40 s
   signoff:   jrx_lane                      PASS  SIGNOFF PASS, 29 passed, setup +229.9 ps, hold +12.4 ps, 4 min 20 s
   signoff:   jrx_lane_fast                 PASS  SIGNOFF PASS, 29 passed, setup +184.6 ps, hold +12.4 ps, 4 min 46 s
   signoff:   jrx_top                       PASS  SIGNOFF PASS, 31 passed, setup +67.3 ps, hold +8.3 ps, 6 min 33 s
   signoff:   jrx_top_fast                  PASS  SIGNOFF PASS, 31 passed, setup +16.6 ps, hold +8.3 ps, 6 min 16 s
   signoff:   jrx_lane_west                 PASS  SIGNOFF PASS, 29 passed, setup +238.1 ps, hold +8.3 ps, 4 min 49 s
   signoff:   jrx_lane_west_fast            PASS  SIGNOFF PASS, 29 passed, setup +192.9 ps, hold +8.3 ps, 3 min 50 s
   signoff:   jrx_top_west                  PASS  SIGNOFF PASS, 31 passed, setup +81.9 ps, hold +10.5 ps, 6 min 18 s
   signoff:   jrx_top_west_fast             PASS  SIGNOFF PASS, 31 passed, setup +31.2 ps, hold +10.5 ps, 5 min 47 s
   signoff:   jrx_lane_deep                 PASS  SIGNOFF PASS, 29 passed, setup +236.2 ps, hold +8.5 ps, 5 min 03 s
   signoff:   jrx_lane_deep_fast            PASS  SIGNOFF PASS, 29 passed, setup +190.9 ps, hold +8.5 ps, 5 min 18 s
   signoff:   jrx_top_deep                  PASS  SIGNOFF PASS, 31 passed, setup +80.5 ps, hold +10.5 ps, 6 min 49 s
   signoff:   jrx_top_deep_fast             PASS  SIGNOFF PASS, 31 passed, setup +29.0 ps, hold +10.5 ps, 6 min 30 s
   signoff: finished in 80 min 39 s
   58 passed, 0 failed

With ``--release`` each configuration has one more item than in a run
without it (29 and 31 instead of 28 and 30): the record item, which compared
every figure of the run with the configuration's row in ``runs/signoff.csv``
and passed 19 of 19 on each. The rows are those of runs 035 (release 1.4),
040 (release 1.5) and 046 (release 1.6), which ``--record`` runs on the same
layouts wrote again without a change (run 046).

Layouts
-------

The six routed DEFs are byte-equal to those that were signed off in runs 036,
040 and 046 (first 16 hex digits of SHA-256):

.. code-block:: text

   ad97edbd6fa2bc52  build/jrx_lane/6_final.def
   d45855147d97e726  build/jrx_top/6_final.def
   7844eb80e3b00347  build/jrx_lane_west/6_final.def
   7312090af27aef76  build/jrx_top_west/6_final.def
   43ed5238b69905de  build/jrx_lane_deep/6_final.def
   06d65a2968f5723d  build/jrx_top_deep/6_final.def

An earlier attempt of this run, in another clean checkout of the same commit
with the same settings, was cut off by a shutdown of the machine during
``jrx_top_deep``; its build folder and logs were lost with it. Its ten
configurations that had finished had passed with ``--release``. In that
attempt ``jrx_top_west`` rebuilt with the other DEF that run 045 had seen
once (``72d249519efbae11``), with the same placement and global route and a
different detailed route. That layout passed both of its configurations with
``--release`` (31 items each, every figure equal to the record). Whether other
jobs ran beside that build is not on record. This run rebuilt the DEF that was
signed off in run 040. The cause was not found, so the detailed router is not
shown to give the same result in every run with the same inputs and thread
count; the README lists this as an open point.

Figures
-------

=================== ======= ========= ======== ========= ======= =============
Configuration       Verdict Setup, SS Hold     Power, TT IR drop Die area
=================== ======= ========= ======== ========= ======= =============
jrx_lane            PASS 29 +229.9 ps +12.4 ps 1.828 mW  0.152%  1,959.6 um2
jrx_lane_fast       PASS 29 +184.6 ps +12.4 ps 2.065 mW  0.172%  1,959.6 um2
jrx_top             PASS 31 +67.3 ps  +8.3 ps  28.138 mW 1.611%  12,164 um2
jrx_top_fast        PASS 31 +16.6 ps  +8.3 ps  30.676 mW 1.785%  12,164 um2
jrx_lane_west       PASS 29 +238.1 ps +8.3 ps  1.825 mW  0.193%  1,970.3 um2
jrx_lane_west_fast  PASS 29 +192.9 ps +8.3 ps  2.062 mW  0.217%  1,970.3 um2
jrx_top_west        PASS 31 +81.9 ps  +10.5 ps 27.432 mW 1.680%  12,191 um2
jrx_top_west_fast   PASS 31 +31.2 ps  +10.5 ps 29.879 mW 1.786%  12,191 um2
jrx_lane_deep       PASS 29 +236.2 ps +8.5 ps  1.867 mW  0.160%  2,012.0 um2
jrx_lane_deep_fast  PASS 29 +190.9 ps +8.5 ps  2.108 mW  0.181%  2,012.0 um2
jrx_top_deep        PASS 31 +80.5 ps  +10.5 ps 29.848 mW 1.484%  12,755 um2
jrx_top_deep_fast   PASS 31 +29.0 ps  +10.5 ps 32.401 mW 1.673%  12,755 um2
=================== ======= ========= ======== ========= ======= =============

All twelve power goals are met (2.03 and 31.9 mW at 1.0625 GHz, 2.29 and
36.0 mW at 1.2 GHz). The IR drop is the larger of the two supplies. The top's
figures rest on the SRAMs' assumed power (2.0 mW for the 64x64, 2.4 mW for the
128x64) and are estimates.

Own checks
----------

The own checks of the three variants passed with the figures of runs 036,
040 and 046. The derivative's lines:

.. code-block:: text

   signoff:   deep-check-capture-base       PASS  SS -9.8 to +23.4 ps, FF -3.7 to +5.0 ps, 0 bits outside
   signoff:   deep-check-capture-fast       PASS  SS -9.8 to +23.4 ps, FF -3.7 to +5.0 ps, 0 bits outside
   signoff:   deep-check-clocks-base        PASS  skew 63.7 of 100 ps (lane_clk1 SS), insertion 236.2 of 350 ps (core_clk SS)
   signoff:   deep-check-clocks-fast        PASS  skew 63.7 of 100 ps (lane_clk1 SS), insertion 236.2 of 350 ps (core_clk SS)
   signoff:   deep-check-utilization        PASS  jrx_lane_deep start 55.9% (56% +/- 1), jrx_top_deep start 51.7% (52% +/- 1), aspect 2.45 (2.4 to 2.6), channels up to 9.024 of 10 um
   signoff:   deep-check-slvt               PASS  partition 0.0% of 28%, top with 4 partitions 0.3% of 28%
   signoff:   deep-check-flat-timing-base   PASS  setup +83.6 ps (func base SS core_clk), hold +10.7 ps (func base FF core_clk), 2 sessions
   signoff:   deep-check-flat-timing-fast   PASS  setup +18.9 ps (func fast SS core_clk), hold +10.7 ps (func fast FF core_clk), 2 sessions
   signoff:   deep-check-flat-timing-shift  PASS  setup +354.7 ps (shift SS path delay), hold +10.3 ps (shift FF cfg_clk), 2 sessions
   signoff:   deep-check-scan               PASS  jrx_lane_deep 4 chains, jrx_top_deep 20 chains shifted, 0 mismatches
   signoff:   deep-check-reset-states       PASS  RTL and synthesized: 0 unknown in 5068 samples
   signoff:   deep-check-spares             PASS  jrx_lane_deep 13 of 13 clusters complete, area 2.72%, largest distance 14.23 of 15 um, jrx_top_deep 20 of 20 clusters complete, area 3.73%, largest distance 16.66 of 20 um
   signoff:   deep-check-gates              PASS  rtl, synthesized, routed: 0 misses in 8009486 cycles judged
   signoff:   deep-check-floorplan          PASS  check: jrx_top_deep: all met
   signoff:   deep-views-check              PASS  views: 17 passed, 0 failed

Release 1.4's 15 lines repeat run 036's 14 lines word for word, with
``check-floorplan`` all met as in run 042. Release 1.5's 15 lines give the
figures of run 040's table (release 1.4's views 16 of 16, the west and deep
views 17 of 17).
``make check-own-faults`` and ``reset-report`` are not part of ``make
signoff`` and were not run here; run 046 ran them on the derivative's layouts,
whose DEFs this run rebuilt byte-equal (16 of 16 bad inputs failed their
checks).
