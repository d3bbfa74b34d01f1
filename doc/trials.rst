Trial metal-only changes
========================

Release 1.3 carries spare cells in the base layers of both levels, and the
specification's section on spare cells and metal-only changes gives the
rules by which a change uses them. Two trial changes, one at each level,
prove those rules and the flow that applies them on the routed release 1.3
base. Each section below is the trial's plan, written before its first run,
and the run records set the results against it. You rebuild a trial with
``make trial-NAME`` and sign it off with ``make trial-signoff-NAME``.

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
