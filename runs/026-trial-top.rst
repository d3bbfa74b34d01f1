Trial change at the top: FLAGS bit 2, FEC_FAIL_ANY
==================================================

The top's trial change (the guide Trial metal-only changes, FEC_FAIL_ANY at
the top) was planned and committed before its first run, then built with
``make trial-fec_fail_any`` on the release 1.3 base of run 024. The first
run left 3 router violations, end-of-line spacing on M2 between the tie-high
pin and the clear pin of ``spare11_ao0``. The script then fed that gate's
pin pairs from the flag and the clear, which computes the same function and
reroutes the same 31 nets, and the second run routed with no violation.
Sign-off ran with ``signoff run signoff/jrx_top_fec_fail_any.toml --record``
into ``build/signoff/trials/fec_fail_any``, beside the partition's run of
run 024.

.. code-block:: text

   eco_route: 31 nets changed, 0 removed
   eco_route: 11225 nets in the base, 11235 in the patched DEF, 31 listed as changed, 0 others differ
   eco_route: 0 rule violations in the patched layout
   SIGNOFF PASS jrx_top-fec_fail_any: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================== ========================= ==========================
Figure                          Plan                      Result
=============================== ========================= ==========================
Spares used                     13, in clusters 03, 04,   13, as planned
                                10 and 11
Cells added, removed, moved,    0, 0, 0, 0                0, 0, 0, 0
resized
Nets rerouted                   31                        31
Frozen ports, pins, pin order,  kept                      0 changes in each
outline, base layers, clocks
Lanes' counters to the flag     +281.6 ps setup at SS     +135.8 ps setup at SS,
                                                          +133.8 ps hold at FF
Request to ``action_seen``      +49.7 ps hold at FF       +34.2 ps hold at FF
Read address to ``read_low[2]`` +275.4 ps setup at SS     +179.8 ps
Level setup SS, hold FF         base +26.8, +9.5 ps       +26.7, +9.5 ps
Power at TT                     base 28.041 mW            28.042 mW (goal 31.9)
=============================== ========================= ==========================

The new paths' figures come from a timing session on the change's database
with its extracted parasitics, in the functional mode. The lanes' path lost
most against the plan, because the two long new nets carry about 0.24 fF/um
in extraction, and the spare OAI22 and BUFx4 driving them take more than
the plan assumed. The existing paths through nets that gained a load lost
up to 33.8 ps against the plan's 10 ps and keep at least +230.8 ps.

Equivalence proved the layout equal to the patched RTL's synthesis: 1,774
of 1,774 registers' next states, the two spare flops that hold
``flag_clear_request[6]`` and ``fec_fail_flag`` among them, 138 of 138
outputs and 880 of 880 macro inputs. The patched bench passed its 12 runs,
with the directed test after ``reset_core``, on the RTL and both netlists
(24 of 24). Mutants 29 of 30 and 20 of 20, lines 734 of 734 and branches 301
of 303. IR 1.50% (estimate).

Every check of the sign-off judged the trial. The locked testbench was not
run, because it expects ``FLAGS`` to read 0 after bursts that FEC cannot
correct. The spare check on the change reports 13 used spares, and 26
``cfg_clk`` and 144 ``core_clk`` registers now more than 20 um from a
complete cluster of their clock.
