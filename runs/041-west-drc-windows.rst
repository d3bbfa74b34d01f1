West-entry top: DRC on more windows
===================================

The sign-off's DRC deck runs on a sample of windows of a large die, 36 of the
west top's 132, with the SRAM taken as its LEF pins. The review of the layout
as built (Indialite-JRX design review, V4) asked for more of the die to be
judged, because 91 to 111 partition wires cross each SRAM on M6, the closest
0.075 um from a supply strap. Two more draws of windows were judged on the
fast top's routed GDS, each into a folder of its own:

.. code-block:: sh

   signoff run signoff/jrx_top_west_fast.toml --only drc --seed 2 --out build/signoff/drc-west-seed2
   signoff run signoff/jrx_top_west_fast.toml --only drc --seed 3 --out build/signoff/drc-west-seed3

=========== ======================= ========================================
Draw        Result                  Note
=========== ======================= ========================================
Seed 2      3 of 3 items passed     36 windows, 28,399 markers in rules that
                                    stock blocks break too, not judged
Seed 3      3 of 3 items passed     36 windows, 27,867 markers not judged
=========== ======================= ========================================

The verdicts are SIGNOFF PARTIAL, as every ``--only`` run's is. With run
040's draw the deck has judged three samples of 36 windows. The sample is
the sign-off command's, and which windows it drew is not reported, so this
run does not show that every window over the SRAM column was judged. The
router itself reported no violation on the whole die (run 039, attempt 5).
