Fast grade: output flops at their pins, and the first whole sign-off
====================================================================

After the plan's review (Indialite-JRX design review, Release 1.4 review)
the top was laid out again with the review's fix for the sample outputs
(G4): global placement now puts the 97 output flops of the sample bus, and
the inverters between them and their pins, at their pins, and places the
rest of the top again around them. The falling-edge SYSREF flop is listed
as a timing offset in both top configurations (G1). The partition is run
033's, unchanged. Each of the four configurations then ran a whole sign-off
into ``build/signoff/full``, one at a time, before the figures were recorded.

Output flops
------------

Distance from each output flop to its pin, on the routed DEFs:

=============================== ============ ============ ============
Figure                          Release 1.3  Run 032      Run 034
=============================== ============ ============ ============
Largest distance                152.4 um     124.6 um     10.1 um
Flops more than 40 um away      15           18           0
Mean distance                   24.9 um      22.3 um      5.3 um
Most cells between flop and pin 8            5            3
=============================== ============ ============ ============

The top as a whole needed fewer repair cells. The flow's timing after
extraction, against run 033's top:

=============================== =============== ===============
Figure                          Run 033         Run 034
=============================== =============== ===============
Cells placed                    9,992           9,785
Cell area                       1,478.4 um2     1,446.5 um2
SLVT cells                      394 (3.9%)      336 (3.4%)
LVT cells                       665 (6.7%)      734 (7.5%)
=============================== =============== ===============

The worst paths of the SYSREF capture and of the scan paths into the read
sides' mask registers moved a few picoseconds. Sign-off's timing at the fast
grade went from +21.8 to +16.6 ps of setup (``sysref`` to the falling-edge
flop) and from +11.3 to +8.3 ps of hold (a spare scan flop to
``u_read2/mask[5]``, a scan path timed in functional mode).

Whole sign-off
--------------

.. code-block:: text

   SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF FAIL jrx_lane_fast (not signed off): 28 passed; failed: record
   SIGNOFF FAIL jrx_top (not signed off): 29 passed; failed: levels, record
   SIGNOFF FAIL jrx_top_fast (not signed off): 29 passed; failed: levels, record

Every check of the design passed at both grades. The failures were of the
records and of the runs' wiring:

- ``record``: the fast configurations had no rows in ``runs/signoff.csv``
  yet, and the base top's figures moved from release 1.3's by more than 2%
  (setup +67.3 ps against +26.8 ps, wire length 72,090 um against
  76,620 um). The next runs write the rows with ``--record``.
- ``levels`` at the base top read the fast partition's run, which had
  failed its record, and not the base partition's. Its power therefore
  counted the four partitions at 2.065 mW each, so the base top's 29.084 mW
  below is 0.946 mW too high (run 035 gives 28.138 mW). With both partition runs
  side by side, the check takes whichever it finds, so both top
  configurations now name their partition's run (``lane_run``), and
  ``make signoff`` passes it.

The first column of each level is release 1.3's layout at the fast grade
(run 031): its timing and power are at the fast grade (the power measured
later, as run 031's record adds), and its leakage that of its run at the
base grade.

=============================== ============ ============ ============ ============ ============ ============
Figure                          jrx_lane,    jrx_lane     jrx_lane     jrx_top,     jrx_top      jrx_top
                                031, 1.2 GHz 1.0625 GHz   1.2 GHz      031, 1.2 GHz 1.0625 GHz   1.2 GHz
=============================== ============ ============ ============ ============ ============ ============
Setup WNS                       +161.1 ps    +229.9 ps    +184.6 ps    -47.4 ps     +67.3 ps     +16.6 ps
Hold WNS                        +11.2 ps     +12.4 ps     +12.4 ps     +9.5 ps      +8.3 ps      +8.3 ps
Power at TT on the workload     2.074 mW     1.828 mW     2.065 mW     30.567 mW    29.084 mW    30.676 mW
Goal                            2.29 mW      2.03 mW      2.29 mW      36.0 mW      31.9 mW      36.0 mW
Internal, switching             not run      1.289, 0.538 1.455, 0.608 not run      10.737,      12.126,
                                                                                    1.566        1.769
Leakage at TT                   0.001 mW     0.0013 mW    0.0013 mW    0.520 mW     0.522 mW     0.522 mW
Static IR drop                  not run      0.152%       0.172%       not run      1.611%       1.785%
=============================== ============ ============ ============ ============ ============ ============

The top's power counts the four partitions at their own runs' figures and
each SRAM at its Liberty model plus the assumed 2.0 mW, so its leakage
includes the SRAM models'. At the fast grade the workload ran at
``+period_ns=0.833333``, from which the testbench takes the lane and
register clocks. The top's power grows by 5.5% with the clock rather than
12.9%, because the SRAMs' assumed 8.0 mW is held. The own checks ran on the
same layouts as part of run 035.
