Trial change in the partition: EMB alignment lost after three
==============================================================

The partition's trial change (the guide Trial metal-only changes, Three
disagreeing multiblocks in the partition) was planned, committed, then run
with ``make trial-emb_loss3`` on the release 1.3 base of run 024 and signed
off with ``signoff run signoff/jrx_lane_emb_loss3.toml --record`` into
``build/signoff/trials/emb_loss3``. The script ``eco/emb_loss3.tcl`` ran
once, as planned, with no edit after the plan.

.. code-block:: text

   eco_route: 19 nets changed, 0 removed
   eco_route: 8125 nets held as special wire, 118401 shapes, 69 blockages for clock rules
   eco_route: the router leaves 0 violations (92 more against the blockages, not counted)
   eco_route: 8135 nets in the base, 8144 in the patched DEF, 19 listed as changed, 0 others differ
   eco_route: 0 rule violations in the patched layout
   SIGNOFF PASS jrx_lane-emb_loss3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

=============================== ========================= ==========================
Figure                          Plan                      Result
=============================== ========================= ==========================
Spares used                     10 of cluster 10          10 of cluster 10
Cells added, removed, moved,    0, 0, 0, 0                0, 0, 0, 0
resized
Nets rerouted                   19                        19
Frozen ports, pins, pin order,  kept                      0 changes in each
outline, base layers, clocks
New register ``d1`` at SS, FF   over 200 ps setup         +1,853.1 ps setup at SS,
                                                          +60.1 ps hold at FF
``disagree`` and                unchanged paths           +1,868.2 and +1,902.4 ps
``emb_aligned`` at SS, FF                                 setup, +57.3 and +58.1 ps
                                                          hold
Level setup SS, hold FF         base +245.6, +11.2 ps     +245.4, +11.3 ps
Power at TT                     base 1.837 mW             1.837 mW (goal 2.03)
Abstract                        equal to the base's       202 pins, obstruction and
                                                          size equal
=============================== ========================= ==========================

The new paths' slacks come from a timing session on the change's database
and its extracted parasitics in the functional mode, with the constraints'
derates. Equivalence proved the changed layout equal to the patched RTL's
synthesis: 1,905 of 1,905 registers' next states, the spare flop that holds
``d1`` among them, and 120 of 120 outputs. The patched bench passed its 12
runs, with the directed test ``emb_loss3`` after ``lock``, on the RTL and on
both netlists (gate simulation 24 of 24). Mutants of the patched RTL: 28 of
30 and 20 of 20. Lines 433 of 433 and branches 149 of 151, the two known
ones. DRC, LVS and IR (0.153%) as for the base.

Every check of the sign-off judged the trial. The locked testbench was not
run on it, because it describes release 1.2, whose lock test expects the
loss after two multiblocks. The spare check on the change reports the ten
used spares, and 6 registers beside cluster 10 that are now more than 15 um
from a complete cluster (up to 16.93 um), which the next change plans
around (``make trial-spares``).
