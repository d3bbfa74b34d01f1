First whole sign-off of the top
===============================

The first whole run of ``signoff run signoff/jrx_top.toml`` on the second
routing run stopped early in the netlist checks::

    ERROR: Cannot add cell `\lane_clk0_write' because a signal with the same
    name was already created

The top's clock script named the SRAM write-clock buffers and the SRAM read
clock twins after the nets that they drive, as the partition's had done in
run 004. The nets now carry a ``_net`` suffix, the top was rebuilt from its
clock tree onwards with the same timing, and the run was repeated.

The repeated run ended in SIGNOFF FAIL with 28 checks passed and one failed::

    fail constant_output: 11 constant outputs not listed under [[allow]]
    fail unread_input: 28 unread inputs not listed under [[allow]]

The AXI4-Lite port answers OKAY to every request, and bits 19 to 29 of the
read data carry only the ID, so 11 outputs are constant. The registers are
32-bit aligned and use write data bits 0 to 8 and 12 of byte lanes 0 and 1
only, so 28 inputs are never read. Both lists are now allowed in the top's
configuration with that reason. Every other check passed, among them the
testbench, coverage, mutants, gate-level runs, equivalence, crossings, timing
in both modes at SS, TT and FF, power, IR drop, routing, DRC, LVS and the
partition's own sign-off (levels).

======================= ============
Figure                  Value
======================= ============
setup slack, SS         +16.9 ps
hold slack, FF          +10.4 ps
die area                14,073 um2
cell area               1,366.2 um2
wire length             62,498 um
power, workload         37.4 mW
======================= ============
