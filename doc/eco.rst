Release 1.1 ECO
===============

Release 1.1 adds the FEC detect-only mode, ``CTRL.FEC_DETECT``, to the routed
top of release 1.0. The Indialite-JRX interface gives the behaviour (Registers,
CTRL) and the Indialite-JRX specification the read side and the budget (Read
side and gearbox, and Budgets, Detect-only mode). The change lies in the top's
own logic, the register file and the four read sides. The lane partition and
its views are those of release 1.0.

The change is made as an ECO. The frozen RTL, model, testbench and flow scripts
stay as they are, so that ``make`` still builds release 1.0 exactly. The RTL,
model and testbench changes are patches in ``eco/``, which make applies to a
copy of the frozen sources. The copy is synthesized, and the ECO script edits
the routed release 1.0 database, ``6_final``, by name.

Running it
----------

========================= ==================================================================
Target                    What it does
========================= ==================================================================
``make eco-sources``      copies ``rtl/``, ``model/`` and ``tb/`` to ``build/eco/src`` and
                          applies the patches
``make eco-synth``        synthesizes the patched copy into ``build/eco/jrx_top/1_synth.v``
``make eco-layout``       runs the ECO script on ``build/jrx_top/6_final.odb`` and writes
                          ``build/eco/jrx_top/7_eco`` (database, DEF, netlist, SPEF, GDS)
``make eco-views``        writes the ECO top's hand-off views to ``build/eco/jrx_top/views``
``make eco-check-own``    the own checks and views-check on the ECO top
``make eco-picture``      the ECO top's picture, ``doc/pictures/jrx_top_eco.png``
========================= ==================================================================

The ECO's sign-off configuration is ``signoff/jrx_top_eco.toml``, named
``jrx_top-eco``, which includes the locked limits of the top. Its [frozen]
table starts from release 1.0's routed top (``build/jrx_top/6_final.def``) and
keeps ports, pins, pin order, outline, placement and clock tree. The new
register is the one exception, as a new sink of a cfg_clk leaf. The check
compares logic cells only, so the fill taken out and put back is not
counted.

Plan
----

The new register and its gates are the same logic that synthesis gives the
patched RTL, made by hand on the routed database. The bit is written like the
``LANE_EN`` bits (CTRL, byte 0), so its next-state gate takes the same write
enable and reset as theirs. Its read-back adds one product term to the read
value of ``s_axi_rdata[4]``, whose CTRL select already exists. In each read side
one OR gate on each synchronized record flag makes the flag read 0 while the
bit is 1.

Cells added
~~~~~~~~~~~

==================================== ============ ===========================================
Cell                                 Master       Placed beside
==================================== ============ ===========================================
``u_regs/fec_detect$_SDFFE_PP0P_``   SDFHx1       ``u_regs/read_low[4]$_SDFFE_PP0P_`` at about
                                                  (100.5, 68.9) um, in the north band
``u_regs/fec_detect_value``          INVx1        the new register
``u_regs/fec_detect_next``           AO33x2       ``u_regs/lane_enable[0]$_SDFFE_PP0P_`` at
                                                  about (159.1, 66.7) um, whose next-state
                                                  gate takes the same inputs
``u_regs/fec_detect_read``           AND2x2       the read value gate of ``read_low[4]`` at
                                                  about (101.0, 68.6) um
``u_regs/fec_detect_read_value``     OR2x2        the same gate
``u_readK/fec_detect_record0``, ...  OR2x2 (8)    the record flags of read side K, at about
``record1`` (K = 0 to 3)                          (38.6, 43.2), (75.0, 36.2), (121.5, 34.0)
                                                  and (158.0, 40.8) um
buffers on ``fec_detect``            BUFx2 to x4  along the net, from repair of slew and
                                                  load, 0 to 6 planned
==================================== ============ ===========================================

That is 13 cells of logic and up to 6 buffers. No logic cell becomes dead,
so none is removed. Fill and decap cells are taken out only where a new cell
is placed, about 20 of them, and the gaps are filled again afterwards. No
other cell moves or changes size.

The new register lengthens the cfg_clk chain (chain 3) from 70 to 71 flops.
Because every scan flop gives QN, the chain then has an odd number of
inversions, so a pattern leaves it inverted after 71 shifts.

The new register is placed centrally, beside the read-back logic, so that its
output reaches the four read sides over at most about 65 um in x. That is the
path timed in one core_clk cycle. The long wires of the change, from the
register to the next-state gate at the ``LANE_EN`` bits and back, are timed in a
cfg_clk cycle.

Connections
~~~~~~~~~~~

========================================= ====================================================
Pin                                       Net
========================================= ====================================================
new register CLK, SE                      those of ``read_low[4]`` (``clknet_leaf_0_cfg_clk``
                                          and its scan enable)
new register SI                           the former SI net of ``read_low[4]``, so that the
                                          register joins the cfg_clk chain (chain 3) just
                                          ahead of ``read_low[4]``
``read_low[4]`` SI                        new register QN
next-state gate A1, B1                    the reset term of the ``LANE_EN`` next-state gates
next-state gate A2, B2                    the inverse of the CTRL byte 0 write enable (A2)
                                          and the write enable (B2), pin for pin as the
                                          ``LANE_EN`` gates take them
next-state gate A3, B3                    the bit's value, and ``write_data[4]``
read gate                                 the CTRL read select and the bit's value, ORed into
                                          pin B2 of the read value gate of ``read_low[4]``
record gate K0, K1                        the QN of
                                          ``u_readK/u_record_sync/stage2[0]$_DFF_PN0_`` and
                                          ``stage2[1]$_DFF_PN0_``, and the bit's value; its
                                          output takes the flag's former load
========================================= ====================================================

Nets rerouted
~~~~~~~~~~~~~

The new nets (the register's QN and value, its next state, the read term and
read value, the eight gated flags, and the buffered branches of the bit's
value, about 16) and the existing nets whose pins change: the eight flag nets,
the former SI net of ``read_low[4]``, ``read_low[4]``'s clock leaf and scan
enable, the read value net of bit 4, the CTRL read select, the write enable and
its inverse, the reset term and ``write_data[4]``'s value, about 17. The router
can also reroute neighbours where a new cell's pins meet their wires. The plan
is 33 nets, and no more than 100.

Steps
~~~~~

1. Open ``6_final`` with both corners and the extracted parasitics, and time it.
2. Make the cells and connections above by name, checking that each named net
   and pin exists with its expected driver.
3. Repair slew and load only, which buffers the bit's net.
4. Take out the fill under each new cell, legalize the new cells with every
   other cell locked, and fill the gaps again.
5. Destroy the wires of every net whose pins changed, route those nets
   globally and in detail, and check the antennas.
6. Save ``7_eco``, write the DEF, netlist and SPEF, and stream the GDS.

Targets
~~~~~~~

Written before the first run, as the goals of the ECO's configuration:

================== ======= =====================================================
Figure             Plan    Bound
================== ======= =====================================================
cells added        13      13 to 19 of logic and buffers, up to 60 with fill
cells removed      0       none of logic, up to 40 with fill
cells resized      0       0
cells moved        0       0
nets rerouted      33      up to 100
================== ======= =====================================================

Every limit of the top still holds, with no new timing exception. The bit's
paths from cfg_clk into core_clk are synchronous and timed as such.

Result
------

Run 016 gives the ECO against its plan. The script made the 13 cells as
planned, and repair added 7 buffers on the bit's net, one more than the plan
allowed. The frozen check counts 20 cells added, none removed, resized or
moved, and 41 nets rerouted. The bit's paths meet setup by 308.5 ps at SS and
hold by 22.6 ps at FF, and the top's worst slacks are those of release 1.0.
