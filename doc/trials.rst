Trial metal-only changes
========================

Release 1.3 carries spare cells in the base layers of both levels, and the
specification's section on spare cells and metal-only changes gives the
rules by which a change uses them. Two trial changes, one at each level,
prove those rules and the flow that applies them on the routed release 1.3
base. Each section below is the trial's plan, written before its first run,
and the run records set the results against it.

The trials are not on main. Their patches, scripts of edits, sign-off
configurations and make targets stay with release 1.3's commit ``50ecb5e``.
To rebuild them, you check that commit out into a clean folder, run ``make
signoff`` for the base, and then run the trial targets, as run 030 did:

.. code-block:: sh

   make trial-signoff-emb_loss3
   make trial-signoff-fec_fail_any
   make trial-signoff-top-emb_loss3
   make trial-spares

``make trial-NAME`` builds a trial without signing it off. The sign-off of
``fec_fail_any`` finds the partition's run of ``make signoff`` beside it only
from commit ``77947a2`` on, so you move the checkout to that commit, with
its build kept, before that target.

Three disagreeing multiblocks in the partition
----------------------------------------------

The partition loses extended multiblock alignment after 3 consecutive
multiblocks whose EoEMB bit disagrees with the held boundary, instead of 2
(patch ``eco/emb_loss3_rtl.patch``). The one-bit ``disagree`` register of
``u_sh_decode`` becomes the first bit of a count, and a spare flop holds the
second. With ``d0`` and ``d1`` the two bits, ``chk`` the multiblock end
with both alignments held, ``mis`` the disagreement and ``rstmb`` the
datapath reset released with multiblock alignment held, the patched RTL
gives:

.. code-block:: text

   d0' = rstmb & (chk ? mis & ~d0 & ~d1 : d0)
   d1' = rstmb & (chk ? mis & d0 & ~d1 : d1)
   emb_aligned is lost on chk & mis & d1 & ~d0, in place of chk & mis & d0

Cluster 10 stands at (11.0, 59.1) um, within 2 um of ``u_sh_decode``'s
registers, and gives every cell the change needs:

=================== ============ ===============================================
Spare               Cell         Use
=================== ============ ===============================================
``spare10_sdfh0``   SDFHx1       ``d1``, on its chain, clocked by ``lane_clk``
``spare10_inv0``    INVx2        ``d1`` from the flop's QN (``emb_second``)
``spare10_nor0``    NOR2x1       ``mis & ~d1`` into the ``d0`` logic
                                 (``emb_first_mismatch``)
``spare10_nand0``   NAND2x1      ``~(d1 & ~d0)`` into the alignment's hold term
                                 (``emb_count_not_two``)
``spare10_nor1``    NOR2x1       ``chk`` (``emb_check``)
``spare10_inv1``    INVx2        ``~chk`` (``emb_check_n``)
``spare10_aoi0``    AOI22x1      ``~(d1 | mis & d0)`` (``emb_second_idle``)
``spare10_oai0``    OAI22x1      ``chk & (d1 | mis & d0)`` (``emb_second_toggle``)
``spare10_xor0``    XOR2x1       ``d1`` toggled (``emb_second_step``)
``spare10_ao0``     AO22x1       ``rstmb`` and the step, ``d1'``
                                 (``emb_second_next``)
=================== ============ ===============================================

The second bit's next state is ``d1 ^ (chk & (d1 | mis & d0))``: at a
checked multiblock it clears a set ``d1`` and sets it from ``mis & d0``,
and it holds otherwise. The ``d0`` logic is kept and its mismatch input,
pin B of ``u_sh_decode/_284_`` (AND4), takes ``mis & ~d1``, which gives the
first equation. The alignment's hold term, pin C of ``u_sh_decode/_282_``
(OR3), takes ``~(d1 & ~d0)`` in place of ``~d0``. The change reads these
nets of the base by their drivers: ``mis`` from ``u_sh_decode/_280_``,
``~mis`` from ``_281_``, ``~d0`` from the ``disagree`` flop's QN, ``d0``
from ``_285_``, ``~(mb_aligned & multiblock_end)`` from ``_166_``,
``~emb_aligned`` from the ``emb_aligned`` flop's QN, and ``rstmb`` from
``_278_``. Unused inputs stay on the cluster's tie nets, and the AOI22's A2
and the OAI22's B pins move to the tie-high net.

Nets rerouted, 19 in all:

- 9 new nets, named above.
- 8 nets of the base that gain or lose a pin: the spare flop's QN, ``mis``,
  ``~mis``, ``~d0``, ``d0``, ``~(mb_aligned & multiblock_end)``,
  ``~emb_aligned`` and ``rstmb``.
- The cluster's tie-low net, which loses 21 pins, and its tie-high net,
  which gains 3.

No cell is added, removed, moved or resized. The new logic lies in
``lane_clk`` paths of 2.51 ns, where ``u_sh_decode`` has over 200 ps of setup
slack at SS. The longest new path, from the multiblock counter through
``mis``, the AOI22, OAI22, XOR2 and AO22 to the spare flop, adds four gates
over a few microns. The nets that gain a load lie on paths with the same
slack, so none is taken through a spare buffer, and no hold buffer is
planned. The partition's abstract keeps its pins and obstruction, since
only wires inside the core change.

Result
~~~~~~

The change ran once as planned (run 025). It rerouted the 19 planned nets
and no other, changed no cell, and the router left no violation. The new
register's paths have +1,853.1 ps of setup at SS and +60.1 ps of hold at FF,
and the level's slack stayed at +245.4 ps and +11.3 ps. Sign-off passed,
equivalence with the patched RTL's synthesis included, and the base top
passed again with the changed partition's views (run 027).

FEC_FAIL_ANY at the top
-----------------------

The change adds bit 2 of ``FLAGS``, ``FEC_FAIL_ANY``, to ``jrx_top``. The bit
is set by the core_clk edge at which any lane's ``FEC_FAILED`` counter counts,
and a write of 1 clears it with the timing of the other flags. The cfg reset
clears it and a core reset alone keeps it. The patched RTL
(``eco/fec_fail_any_rtl.patch``) adds two registers:

================================ ========= =====================================================
Register                         Clock     Next state
================================ ========= =====================================================
``u_regs/flag_clear_request[6]`` cfg_clk   cfg reset released, write of ``FLAGS`` with strobe 0,
                                           and ``write_data[2]``
``u_control/fec_fail_flag``      core_clk  0 in cfg reset, else set by any lane's count and held
                                           while no clear of bit 6 acts
================================ ========= =====================================================

A clear of bit 6 acts as the other clears do, while ``action_seen`` is 0.
``action_seen`` takes the new request into its OR of write requests, and the
``FLAGS`` read returns the flag in bit 2. This section is the plan, written
before the change first ran, and Result below sets the run against it.

Signals in the base
~~~~~~~~~~~~~~~~~~~

The routed base netlist carries every signal that the change needs, so no
spare rebuilds existing logic. A lane's count condition in the base is
``events_late[0] & lock_held & (fec_failed != 16'hFFFF)`` without the core
reset and the count clear, which the counters take from a shared net, so the
change adds that net back. Each net below was traced through the register
cones of the base and checked by random simulation of its cone.

================================================ ==================== ================================
Signal                                           Net                  Driver
================================================ ==================== ================================
cfg reset released, ``FLAGS`` write, strobe 0    ``u_regs/_0319_``    ``u_regs/_0675_`` (AND3x2), also
                                                                      the term of
                                                                      ``flag_clear_request[5:0]``
``write_data[2]``                                ``net595``           ``rebuffer595`` (BUFx2)
no write request (resync, count clear, flags)    ``u_control/_219_``  ``u_control/_385_`` (AND5x1)
any write request, into ``action_seen``          ``u_control/_220_``  ``u_control/_386_`` (INVx1)
``action_seen``                                  ``net399``           ``rebuffer399`` (BUFx2)
cfg reset asserted                               ``net674``           ``u_regs/_0380_`` (INVx1)
no count condition, lane 0                       ``net870``           ``rebuffer870`` (BUFx3)
no count condition, lane 1                       ``u_monitor1/_179_`` ``u_monitor1/_406_`` (AO21x2)
no count condition, lane 2                       ``u_monitor2/_198_`` ``u_monitor2/_423_`` (AO32x1)
no count condition, lane 3                       ``net1141``          ``rebuffer1141`` (BUFx3)
core reset released and no count clear           ``net3990``          ``load_slew4023`` (BUFx3)
read address is ``FLAGS``                        ``net684``           ``rebuffer684`` (BUFx2)
read value bit 2, into ``read_low[2]``'s select  ``net1092``          ``rebuffer1092`` (BUFx2)
================================================ ==================== ================================

The select of ``read_low[2]`` is ``u_regs/_0461_`` (AO32x1), whose pin B2
takes ``net1092``.

Spares
~~~~~~

The change takes 13 spares from four clusters. The register of the write
request stands with the flag registers in cluster 04, the OR of the lanes
near their count conditions in cluster 03, the flag in cluster 11 between the
control logic and the register file, and the read select next to
``read_low[2]`` in cluster 10.

======= ============ ================= =========================================
Cluster Centre (um)  Spare             Use
======= ============ ================= =========================================
04      154.6, 65.2  ``spare04_sdfh1`` ``flag_clear_request[6]``, on cfg_clk
                                       (leaf ``clknet_leaf_1_cfg_clk``, as
                                       ``flag_clear_request[5:0]``)
04                   ``spare04_ao0``   its next state, the decode AND
                                       ``write_data[2]``
04                   ``spare04_nand0`` any write request, the new one included
04                   ``spare04_nor0``  clear of bit 6, the request while
                                       ``action_seen`` is 0
03      80.3, 63.8   ``spare03_nand0`` count in lane 0 or 1
03                   ``spare03_nand1`` count in lane 2 or 3
03                   ``spare03_oai0``  no count in any lane, or a count clear or
                                       core reset
10      101.8, 68.7  ``spare10_buf1``  drives that net on to cluster 11
10                   ``spare10_ao0``   read value bit 2 with the flag
11      135.3, 66.7  ``spare11_sdfh0`` ``fec_fail_flag``, on core_clk (leaf
                                       ``clknet_leaf_31_core_clk``)
11                   ``spare11_ao0``   flag not held: flag at 0 or clear
11                   ``spare11_aoi0``  next state of the flag
11                   ``spare11_inv0``  the flag, from the flop's QN
======= ============ ================= =========================================

Both flops stay on their scan chains, and only their D pins leave the tie-low
nets. Each QN net keeps its scan load (``u_regs/offset[0]`` and
``u_read2/phase[1]``) and gains the change's loads. The cfg reset reaches the
flag through ``net674``, an existing inverter after the cfg reset tree, and
the request through ``u_regs/_0319_``, so no leaf of a reset tree changes.
The inverter ``u_control/_386_`` is left with its output open, and its input
stays on ``u_control/_219_``.

New nets
~~~~~~~~

The lengths are the half perimeters of the cell centres in the base
placement. The longest, 37 um, is driven by the BUFx4. Every x1 spare drives
23 um or less.

================================= ================= =================================== ==========
Net                               Driver            Loads                               Length um
================================= ================= =================================== ==========
``eco_fec_clear_request_next``    ``spare04_ao0``   ``spare04_sdfh1`` D                 0.8
``eco_fec_flag_clear``            ``spare04_nor0``  ``spare11_ao0`` B1                  22.9
``eco_fec_fail_lanes01``          ``spare03_nand0`` ``spare03_oai0`` A1                 3.2
``eco_fec_fail_lanes23``          ``spare03_nand1`` ``spare03_oai0`` A2                 2.9
``eco_fec_fail_any_n``            ``spare03_oai0``  ``spare10_buf1`` A                  22.0
``eco_fec_fail_any_n_buffered``   ``spare10_buf1``  ``spare11_aoi0`` A1                 36.9
``eco_fec_flag_hold_n``           ``spare11_ao0``   ``spare11_aoi0`` A2                 1.7
``eco_fec_flag_next``             ``spare11_aoi0``  ``spare11_sdfh0`` D                 3.1
``eco_fec_flag``                  ``spare11_inv0``  ``spare10_ao0`` A2                  34.6
``eco_flags_read_bit2``           ``spare10_ao0``   ``u_regs/_0461_`` B2                5.4
================================= ================= =================================== ==========

The gates compute the next states as follows (``'`` marks the next state,
``~`` the complement):

- ``spare04_ao0``: ``u_regs/_0319_ & net595``, with B1 and B2 left on the
  tie-low net.
- ``spare04_nand0``: ``~(u_control/_219_ & ~flag_clear_request[6])``, which
  drives ``u_control/_220_`` in place of ``u_control/_386_``.
- ``spare04_nor0``: ``flag_clear_request[6] & ~action_seen``.
- ``spare03_oai0``: ``~((lanes 0 or 1 | lanes 2 or 3) & net3990)``, with B2
  on the tie-low net.
- ``spare11_ao0``: ``~fec_fail_flag | clear``, with A2 and B2 on the tie-high
  net.
- ``spare11_aoi0``: ``~(no count & not held | cfg reset asserted)``, with B2
  on the tie-high net.
- ``spare10_ao0``: ``net684 & fec_fail_flag | net1092``, with B2 on the
  tie-high net.

Nets rerouted
~~~~~~~~~~~~~

The plan reroutes 31 nets, every net whose pins change:

- the 10 new nets above.
- 13 design nets: ``u_regs/_0319_``, ``net595``, ``u_control/_219_``,
  ``net399``, ``net674``, ``net870``, ``u_monitor1/_179_``,
  ``u_monitor2/_198_``, ``net1141``, ``net3990`` and ``net684``, which gain a
  load, ``u_control/_220_``, which takes ``spare04_nand0`` as its driver, and
  ``net1092``, whose load moves from ``u_regs/_0461_`` to ``spare10_ao0``.
- the flops' QN nets ``scan_spare04_sdfh1_QN`` and
  ``scan_spare11_sdfh0_QN``.
- 6 tie nets: ``spare03_low``, ``spare04_low``, ``spare10_low`` and
  ``spare11_low``, which lose pins, and ``spare10_high`` and
  ``spare11_high``, which gain them.

The change adds, removes, moves and resizes no cell: cells added, removed,
moved and resized are 0 each. The script clears dont_touch on the 11 logic
spares above and on the 6 tie nets, which carry it, and on nothing else. The
spare flops and the design nets do not carry it.

Expected timing
~~~~~~~~~~~~~~~

The figures below come from the base placement with the edits applied in a
scratch session and every wire estimated from the placement, in the
functional mode at SS and FF, with the sign-off derates. The routed base
sets the reference: core_clk has +25.8 ps of setup slack at SS and cfg_clk
+237.6 ps, and hold is +9.2 ps on core_clk and +10.6 ps on cfg_clk at FF.

========================================== ============ ========== =========
New path                                   Clocks       Setup SS   Hold FF
========================================== ============ ========== =========
decode and ``write_data[2]`` to request    cfg, cfg     +629.8     +56.2
request to ``action_seen``                 cfg, core    +653.5     +49.7
request to flag (clear of bit 6)           cfg, core    +625.2     +61.9
cfg reset to flag (``net674``)             cfg, core    +567.3     +92.5
lane counters to flag                      core, core   +281.6     +80.4
flag to flag                               core, core   +704.4     +52.5
flag to ``read_low[2]``                    core, cfg    +670.0     +34.2
read address to ``read_low[2]``            cfg, cfg     +275.4     \-
========================================== ============ ========== =========

The last row is an existing path, which passes ``spare10_ao0`` after the
change. The estimate gives it 35 ps less than without the change (+310.7 ps),
so the routed figure should fall from +237.6 ps to about +200 ps, still
cfg_clk's worst. The existing paths through the other nets that gain a load
lose 10 ps or less in the estimate. In the routed base they have at least
+253.0 ps of setup slack at SS (``u_monitor1/_179_``) and +54.6 ps of hold
at FF, so none needs a spare buffer for its new load. No hold repair is
expected, since the least hold slack of a new path is +34.2 ps at FF. Should
one be needed after the route, clusters 03, 04, 10 and 11 keep 7 spare
buffers within reach.

Result
~~~~~~

The change was built with ``make trial-fec_fail_any`` on 4 threads, from the
base's routed DEF, which the target leaves as it is.

The first run left 3 router violations, all end-of-line spacing on M2
between ``spare11_high`` and ``eco_fec_flag_clear`` at the pins B2 and B1 of
``spare11_ao0``, whose four inputs lie 0.036 um apart. The script now feeds
A1 and A2 from the flag's QN net and B1 and B2 from the clear, so the gate
computes the same ``~fec_fail_flag | clear`` and takes no tie-high pin. The
count of rerouted nets stays 31, since ``spare11_high`` still gains
``spare11_aoi0`` B2. The same run showed that the script is sourced at the
route stage's top level: its loop variable ``name`` had renamed the stage's
reports, so the loops now use ``spare`` and ``tie``.

The second run routed the change with no violation. The route session took
2.4 s and the GDS 6 s:

.. code-block:: text

   eco_route: 31 nets changed, 0 removed
   eco_route: the router leaves 0 violations (1909 more against the blockages, not counted)
   eco_route: 11225 nets in the base, 11235 in the patched DEF, 31 listed as changed, 0 others differ
   eco_route: 0 rule violations in the patched layout
   eco_route: 0 wire shapes of the changed nets lie closer to a clock wire than its rule's spacing

The routed new nets are at most 2.7 um longer than the plan's half
perimeters:

================================= ========== ==========
Net                               Plan um    Routed um
================================= ========== ==========
``eco_fec_clear_request_next``    0.8        0.5
``eco_fec_flag_clear``            22.9       23.5
``eco_fec_fail_lanes01``          3.2        3.1
``eco_fec_fail_lanes23``          2.9        2.8
``eco_fec_fail_any_n``            22.0       24.4
``eco_fec_fail_any_n_buffered``   36.9       39.3
``eco_fec_flag_hold_n``           1.7        1.6
``eco_fec_flag_next``             3.1        4.5
``eco_fec_flag``                  34.6       37.3
``eco_flags_read_bit2``           5.4        5.9
================================= ========== ==========

The new paths were timed again on the patched layout with its extracted
parasitics, in the functional mode:

========================================== ================== ==================
New path                                   Setup SS, plan     Hold FF, plan
                                           and routed (ps)    and routed (ps)
========================================== ================== ==================
decode and ``write_data[2]`` to request    +629.8, +606.2     +56.2, +55.0
request to ``action_seen``                 +653.5, +655.1     +49.7, +34.2
request to flag (clear of bit 6)           +625.2, +560.2     +61.9, +76.8
cfg reset to flag (``net674``)             +567.3, +546.1     +92.5, +94.9
lane counters to flag                      +281.6, +135.8     +80.4, +133.8
flag to flag                               +704.4, +672.5     +52.5, +62.2
flag to ``read_low[2]``                    +670.0, +558.8     +34.2, +71.9
read address to ``read_low[2]``            +275.4, +179.8     \-
========================================== ================== ==================

The lanes' path lost most against the plan. The extracted wires of
``eco_fec_fail_any_n`` and ``eco_fec_fail_any_n_buffered`` carry 5.7 fF and
9.6 fF, about 0.24 fF/um, so ``spare03_oai0`` gives a slew of 101 ps and
``spare10_buf1`` takes 81.8 ps. The read path keeps +179.8 ps against +237.6
ps on the base. The existing paths through the nets that gain a load lost up
to 33.8 ps (``u_monitor2/_198_``, from +314.6 to +280.8 ps), more than the
plan's 10 ps, and keep at least +230.8 ps. No hold repair was needed.

Sign-off
~~~~~~~~

The sign-off configuration of the trial keeps the top's modes, ports,
crossings, macros and power goal, and names the trial's netlist, patched DEF
and GDS. Its frozen comparison starts from the base's DEF, and its goals are
the plan's figures. Its design description runs the bench that the trial's
bench patch teaches ``FLAGS`` bit 2, from the patched copies of the sources,
with the test ``fec_fail_any`` after ``reset_core``. Release 1.2's bench
cannot judge the trial, because it expects ``FLAGS`` to read 0 after bursts
that FEC cannot correct.

.. code-block:: text

   signoff run signoff/jrx_top_fec_fail_any.toml --only frozen,goals,equiv,routing,slack --out build/so-t1-a -j 4
   PASS  frozen       6 of 6 items passed, 33 s
   PASS  routing      5 of 5 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  slack        48 of 48 items passed, 78 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31

The goals check of that run failed only on the goals of bench sample bits,
die area and power, whose figures a partial run does not measure. The whole
run, in the build with the partition's own sign-off beside it, passed
(run 026):

.. code-block:: text

   signoff run signoff/jrx_top_fec_fail_any.toml --out build/signoff/trials/fec_fail_any -j 4 --record
   SIGNOFF PASS jrx_top-fec_fail_any: 30 passed; not applicable: antenna, rebuilt, faults, record

================================= ==============================================
Figure                            Result
================================= ==============================================
Cells added, removed, moved,      0, 0, 0, 0 (plan 0 each)
resized
Nets rerouted                     31 (plan 31)
Setup, functional mode            +26.7 ps at SS, +73.8 ps at FF (``sysref`` to
                                  ``u_sysref/fall_sample``)
Hold, functional mode             +30.4 ps at SS, +9.5 ps at FF
                                  (``u_lane2/ebuf_wdata[23]`` to the SRAM)
Power                             28.042 mW (goal 31.9 mW), base 28.041 mW
Bench and gate-level simulation   12 of 12 runs, and 24 of 24 on the synthesized
                                  and final netlists
Mutants                           29 of 30, and 20 of 20 in control logic
Lines and branches                734 of 734, 301 of 303
================================= ==============================================

An earlier whole run, in a build folder without the partition's sign-off,
had failed only levels, for want of that run, and record, before the trial
had a row in ``runs/signoff.csv``.

The goals were seen to fail on a bad input. With one filler cell moved by a
site and one M7 segment added to ``net1000`` in a copy of the patched DEF
(``-D build=`` that copy, ``--only frozen,goals``), frozen failed on
``base_layers`` and the goals on ``nets_rerouted/max: 32 (at most 31)``.

The locked bench was not run on the trial's RTL. The spare check on the
change (``make trial-spares``) lists the 13 used spares. With clusters 03,
04, 10 and 11 no longer complete, 26 of the 73 ``cfg_clk`` registers and 144
of the 1,659 ``core_clk`` registers lie more than 20 um from a complete
cluster with a flop on their clock, up to 34.64 um. A next change takes its
spares from the partly used clusters or plans around them.
