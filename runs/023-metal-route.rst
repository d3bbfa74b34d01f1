Metal-only route trials
=======================

The metal-only stage (``make lane-metal``, ``top-metal``) ran on release
1.2's routed layouts, the build of run 021 copied into a trial build folder,
with edit scripts written for the trials and not kept. The edits reconnect
existing cells and need not make sense as logic. Release 1.2 has no spare
cells. Three changes were routed:

- A, partition: three loads of ``_0012_`` moved to ``_0007_``, and the output
  of ``u_sh_decode/multiblock[1]`` with two loads of ``_0013_`` moved to a new
  net ``eco_net0``, which leaves ``_0013_`` with three loads and no driver.
- B, partition: 54 loads of 18 nets moved to 18 nets whose drivers stand
  within 4 um of them.
- C, top: ``u_monitor0/_284_`` pin A1 moved from ``_0049_`` to ``_0008_``,
  whose driver stands 57 um away. The new ``_0008_`` runs from x = 54.3 um to
  111.8 um on M2 to M6.

Result
------

Every trial routed with no router violation, and the patched DEF differs from
the base only in the changed nets' entries. The counts below come from the
stage's logs and from a comparison of the NETS entries of both DEFs.

========================== ========= ========= =========
Figure                     A         B         C
========================== ========= ========= =========
Nets changed               4 (1 new) 36        2
Nets held as special wire  7,929     7,896     10,814
Router violations          0         0         0
Other nets that differ     0         0         0
Component section          same      same      same
Rule check, whole die      0         0         0
Route session, s           1.5       1.3       2.1
Check session, s           1         1         2
GDS stream, s              4                   6
========================== ========= ========= =========

``make lane-metal`` took 6.8 s in all for A and ``make top-metal`` 10.7 s for
C, on 4 threads, from an empty stamp. Each session spends about a second in
the router.

Sign-off's frozen comparison, run from a configuration in the build folder
that differs from the committed one only in the DEF and GDS it names and in
a ``[frozen]`` table with the base's DEF as start, counts what the stage
planned:

.. code-block:: text

   signoff run build/metal_signoff/jrx_lane.toml --only frozen --out build/metal_signoff/lane_frozen -v -j 4
   PASS  frozen       6 of 6 items passed, 31 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   signoff run build/metal_signoff/jrx_lane.toml --only routing,drc,lvs --out build/metal_signoff/lane_decks -v -j 4
   PASS  lvs          7 of 7 items passed, 20 s
   PASS  routing      5 of 5 items passed, 66 s
   PASS  drc          3 of 3 items passed, 283 s
           note: 8361 markers lie in 11 rules that stock blocks break too, and are not judged
   signoff run build/metal_signoff/jrx_top.toml --only frozen,routing --out build/metal_signoff/top_frozen -v -j 4
   PASS  frozen       6 of 6 items passed, 42 s
   PASS  routing      5 of 5 items passed, 45 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The partition's 8,361 stock markers are as many as in run 021. The kept items
were ports, pins, pin order, outline, base layers and clock tree.

Why the wires are held
----------------------

The same edits were routed once more with every other wire left as
ordinary wire: the changed nets' wires destroyed, then ``global_route`` and
``detailed_route``. For A and C no other net moved. For B the router moved 23
other nets to make way (``_0341_``, ``_0343_`` and 21 more), so the plain
route would have broken the planned count of 36 by 23.

Special wire keeps only each layer's own spacing, not the tree's
non-default rule (twice the spacing on every layer). Without the blockages
for that rule, 11 wire shapes of B's changed nets lay closer to a clock wire
than the rule asks, on M3 to M5. With them, none did. The base itself has 17
shapes of other nets within the rule's spacing of a clock wire (15 on M2, 1
on M3, 1 on M4). The two above M2 lie at a pin and at a clock wire's stub
into a pin. The check step therefore reports the figure and does not judge
it. Sign-off's routing check holds such nets to the
LEF's spacing only, as its note says.

Checks seen to fail
-------------------

Each check was run on an input altered by hand and stopped the stage:

===================================================== =============================================
Altered input                                         Message
===================================================== =============================================
one coordinate of held net ``_0002_`` in the patched  ``net _0002_ differs from the base``
DEF
``FILLER_0_524`` moved by one site                    ``COMPONENTS differs from the base``
an M4 segment of ``_0001_`` added to ``_0007_``       ``5 rule violations``
pin ``u_sh_decode/_174_ A3`` dropped from ``_0007_``  ``net _0007_ has other pins than the edits
                                                      left it``
one held special shape destroyed after the route      ``the router moved held wire``
one violation between two nets added to the router's  ``1 router violations``
report
===================================================== =============================================

Views
-----

``make HANDOFF=7_metal METAL_EDITS=... lane-views`` ran on A in a copy of the
build folder and took 23.7 s with the route. The abstract has the base's
pins and obstructions, with the two supply pins listed first instead of
last. The views session times lane_clk in the functional mode at SS with
+222.7 ps of setup against +225.3 ps on the base, since the edits change
logic.

Notes and open items
--------------------

- The base is read from its DEF, which the patched DEF is spliced from.
  Reading ``6_final.odb`` instead did not crash here, and routed A with one
  via more.
- Every via of the trials' held nets was a technology via (VIA12 to VIA67).
  Held vias of the DEF's own via list take another branch of the
  conversion, which no trial reached.
- The router reports violations between held wire and the clock-rule
  blockages, 320 to 1,749 in these trials, which the stage leaves out. It
  then ends its route after one round at most, with the changed nets
  already clean.
  A harder change may need more rounds than it gets.
- ``7_metal.spef`` is extracted from the database read from the DEF, which
  has 67,721 pieces of metal for the base against 66,919 in ``6_final.spef``,
  extracted from the router's database. Timing of a change should be set
  against an extraction of ``6_final.def``, or against sign-off's own.
- Not run: equivalence, sign-off timing and power of a patched level, the
  top's DRC, LVS and views, and the own checks. The own checks take
  ``6_final`` or ``7_eco`` only.
