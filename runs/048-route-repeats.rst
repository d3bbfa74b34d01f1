Detailed routing repeats and the west top's write hold
======================================================

Run 047 rebuilt every routed DEF byte-equal, but runs 045 and 047's cut-off
first attempt had rebuilt ``jrx_top_west`` once each with another DEF
(``72d249519efbae11``), with the same placement and global routes. This run
looked for the cause, on run 047's saved databases of the release 1.6
commit, and then timed the west top's write port again for the release 1.7
plan.

Repeats of the west top's detailed route
----------------------------------------

The detailed route and final stages ran again from run 047's
``5_1_grt.odb`` of ``jrx_top_west``, each time in a folder of its own, with
the flow's settings of the release 1.6 commit. A loaded run had three other
jobs beside it, each routing the west partition's saved global routes again
and again at four threads (load average 9 to 12 on 15 cores).

======================== ===== ======================================
Stage run                Runs  Routed DEF (first 16 hex digits)
======================== ===== ======================================
4 threads, alone         9     ``7312090af27aef76`` 6, ``72d249519efbae11`` 3
4 threads, loaded        6     ``7312090af27aef76`` 4, ``72d249519efbae11`` 2
1 thread, alone          8     ``72d249519efbae11`` 8
1 thread, loaded         6     ``72d249519efbae11`` 6
======================== ===== ======================================

The two DEFs differ in one net, the reset tree net ``net1850`` to the
status and record synchronizers of lane 1 in the east column: three M3 and
M4 segments and one via. The router's violation count after every iteration
was the same in both (477, 77, 16, 1, 1, 0, 0), so the difference arises in
the last repairs of its final iterations.

Nothing in the flow depends on time, load or order. The detailed route
stage sets no deadline, time limit or checkpoint, the place-and-route
command has no such option in the make include, the stage reads its views
in a fixed order and writes only into its build folder, and its environment
is the FLOW_* variables that make sets. The folder's name changed with every
run above and does not move the route at one thread.

The smallest script that shows it reads the saved database and routes it,
with no timing views, constraints or flow procedures (``read_db``,
``detailed_route``, ``write_def``). At four threads it gave two DEFs in 8
runs alone (``e4d2c37fccdf3a25`` 6, ``84b715744e7f17c0`` 2) and in 4 runs
loaded (2 and 2), differing in the same net. At one thread it gave
``84b715744e7f17c0`` in 8 of 8 runs alone. The router's result at several
threads therefore depends on how its threads are scheduled, on this
design.

The script is committed as ``scripts/route_alone.tcl``, and ``make
VARIANT=west route-repeats ROUTE_ALONE=1 REPEAT_SOURCE=FOLDER`` runs it from a
saved build. Run again that way on run 047's west top later, while the
release build of run 050 and CI loaded the machine (load 4.5 to 8.7 in the
runs called alone), it gave the same two DEFs 4 and 4 times in 8 runs at four
threads, and ``84b715744e7f17c0`` in 8 of 8 at one thread (``THREADS=1``).

.. code-block:: text

   repeats: FAIL 8 runs gave 2 different routes:
   repeats:   4 84b715744e7f17c0
   repeats:   4 e4d2c37fccdf3a25

The same script at four threads on the other five levels' saved global
routes gave one DEF each in 4 runs alone and 4 loaded. Those levels keep
four threads, since their signed-off DEFs have rebuilt byte-equal in every
run so far, and a change of thread count would change them.

The west top's detailed route therefore runs on one thread (the setting
``route_threads``), at 2.8 s against 1.0 s at four threads. Release 1.5's
layout is rebuilt for release 1.7 in any case. ``make route-repeats`` runs
the stage again from a saved global route, four times alone and four times
beside three loaded jobs, and ``make layout-sums``, a step of ``make
signoff``, compares every rebuilt routed DEF with the sum of its signed-off
layout in ``runs/layouts.sha256``.

The west top's write hold
-------------------------

Release 1.5's layout (run 047's build) was timed again at FF by lane, and
its clock and global route stages were run again from their saved inputs,
with the timing of the write pins reported between the steps of each repair.

.. code-block:: text

   u_lane1/lane_clk (jrx_lane)                 17.5
   u_lane1/ebuf_wdata[21] (jrx_lane)   197.8  215.2
   u_ebuf1/u_ram/wdata_in[21]            2.7  217.9   data arrival time
   u_ebuf1/u_ram/wclk                         118.0
   clock uncertainty                     8.0  126.0
   library hold time                    50.0  176.0   data required time
                                               42.0   slack (MET)

================================= ==================== ====================
Write hold at FF, lanes 0 to 3    Before hold repair   After hold repair
================================= ==================== ====================
Clock stage, placement estimate   +42.0 to +42.7 ps    +42.0 to +42.3 ps
Global route stage                +27.6 to +45.8 ps    +42.7 to +45.8 ps
As signed off (run 040)           -                    +55.0 ps
================================= ==================== ====================

No write pin missed the 10 ps hold margin at any stage. The hold repair of
the global route stage, which met 7 failing ends elsewhere, inserted 171
buffers, and 112 of them went on write wires that already met the margin
(lane 0 from +27.6 to +45.0 ps). With the write nets held out of that repair
the stage inserted 59 buffers and the write pins kept their slack, and with
the repair told to pad only missing ends it inserted 7. The lead of the
write clocks, at the gate's pin against the partition's latest register, is
44.7 to 45.8 ps at SS and 25.4 to 26.0 ps at FF as routed, against 24.7 to
25.7 ps and 12.2 to 12.9 ps at placement.

Before the plan's review, one trial of the changed flow (the write nets held
out of hold repair, a 15 ps floor at the clock stage) ran the clock, global
route, detailed route and final stages from release 1.5's placement in a
scratch folder. It put no hold buffer on the write wires (255 in all, against
367), and routed with +55.1 to +55.7 ps of write hold at FF by lane. Its DEF
(``97187435a0a3fbe9``) is the one that the release build of run 049 later
gave with the reviewed settings.

The 64 hold buffers on the partitions' scan inputs are needed: the
partition's view gives its scan inputs a hold time of 46.5 to 69.4 ps at
FF, and the top's scan ports have no minimum input delay (lane 0's input
meets hold by +20.6 ps with four of them).
