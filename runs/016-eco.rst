Release 1.1: the FEC detect-only ECO
====================================

The ECO script (``eco/fec_detect.tcl``, ``make eco-layout``) ran on the routed
release 1.0 top that make rebuilt unchanged (its ``6_final.def`` equal to run
012's), after the review of the plan (the design review, Release 1.1 review).
It made the 13 cells of the plan by name, buffered the bit's new net with
every other net held, put each new cell on the fill nearest its place in the
plan, refilled the gaps, and routed again only the nets whose pins changed.
The whole script took 7 s, and the ECO top's views 33 s.

The first sign-off run stopped in the rtl check: the script had given each
OR gate's output net the gate's own name, which a Verilog netlist can't hold
(``Cannot add cell u_read0/fec_detect_record0 because a signal with the same
name was already created``). The new nets got names of their own, and the
ECO was run again. The second run failed only the frozen check, on three
exceptions for fill and decap cells that matched no change, because the
check compares logic cells alone. They were removed from the configuration.
Run 016 is the run with ``--record`` after that, which wrote the ECO's rows
in ``runs/signoff.csv``.

Plan and result
---------------

=============================== =================== =================================
Item                            Plan                Result
=============================== =================== =================================
Logic cells made by name        13                  13, as planned
Buffers on the bit's net        0 to 6              7 (6 for slew and load, 1 for
                                                    length)
Cells added (frozen)            13 to 19            20
Cells removed, resized, moved   0, 0, 0             0, 0, 0
Fill and decap taken out        about 20            27, refilled with 38 cells
Nets rerouted (frozen)          33, at most 100     41
Router violations               0                   0 after the second pass (12
                                                    after the first)
=============================== =================== =================================

One buffer more than the plan allowed was added: repair put two buffers on
the branch to the next-state gate at the ``LANE_EN`` bits, 58 um east of the
register, and one more for the wire's length. They lie in the north band.
The new cells stand within 1.2 um of their planned places:

.. code-block:: text

   eco: u_regs/fec_detect$_SDFFE_PP0P_ at (100.332, 68.310)
   eco: u_regs/fec_detect_next at (158.328, 66.690)
   eco: u_read0/fec_detect_record0 at (38.286, 43.200)
   eco: u_read3/fec_detect_record1 at (157.788, 40.500)
   eco: 27 fill cells taken out
   eco: 50 nets to route again

The script destroyed the wires of 50 nets, among them the clock leaf, scan
enable and reset term nets that only gained a load. The frozen check counts
41 nets whose routing differs from release 1.0.

The paths of ``FEC_DETECT``
---------------------------

Timed in the functional mode with the sign-off parasitics of this run:

============================================= ============ ============
Path                                          SS           FF
============================================= ============ ============
register to read side masks, setup            +308.5 ps    +604.7 ps
register to read side masks, hold             +293.1 ps    +137.1 ps
register to its chain neighbour's SI, hold    +65.2 ps     +22.6 ps
============================================= ============ ============

The worst setup path runs from the register through the value inverter, two
buffers and the OR gate of read side 2 into the mask logic, 529 ps of data
path against 913 ps less setup.

Before and after
----------------

The top's worst slacks moved by a tenth of a picosecond at most. Before is
release 1.0's top as run 017 signed it off, after is the ECO top of run 016:

============================ ============== ==============
Figure                       Release 1.0    ECO, run 016
============================ ============== ==============
Setup, func, SS              +13.2 ps       +13.1 ps
Setup, func, FF              +64.1 ps       +64.0 ps
Hold, func, SS               +36.7 ps       +36.8 ps
Hold, func, FF               +10.9 ps       +10.9 ps
Hold, shift, FF              +10.2 ps       +10.3 ps
Placed cells                 9,418          9,438
Registers                    1,731          1,732
Static IR drop               2.21%          2.21%
Power, workload at TT        37.6 mW        37.6 mW
============================ ============== ==============

Sign-off
--------

.. code-block:: text

   signoff run signoff/jrx_top_eco.toml --record --out build/signoff/eco-record -j 4
   PASS  frozen       7 of 7 items passed, 48 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  drc          3 of 3 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 683 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jrx_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 11 min 26 s. Mutants of the patched RTL: 29 of 30 caught over
all modules and 20 of 20 in control logic, with lines at 100% and branches at
99.3%. The survivor is the syndrome mutant of ``u_lane2``, whose reason is in
the verification notes.

The own checks ran on the ECO top before this run, on the same layout
(``make eco-check-own``): capture, clocks, utilization, SLVT, flat timing,
scan shift, reset states and views-check all passed. Run 017 gives their
figures.
