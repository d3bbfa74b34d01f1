First whole sign-off of the partition
=====================================

``signoff run signoff/jrx_lane.toml`` ran on the routed partition of the
first routing run. It ended in SIGNOFF FAIL, with 17 checks passed. Lock,
design, bench, coverage, mutants, size, placement, routing, grid, DRC, LVS,
slack, corners, clocks, sdc, constrained and exceptions passed.

The failures had three causes.

The clock tree step named a buffer and the net it drives alike::

    ERROR: Cannot add cell `\lane_clk_capture_leaf0' because a signal with
    the same name was already created

so the final netlist could not be read, and equiv, rtl, structure,
crossings, power, ir, parasitics and the gate-level runs of the final netlist
failed with it. The nets of the capture branch now have names of their own.

Five ports met logic with no buffer between::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
         cfg_enable, cfg_fec_mode, scan_in[0], scan_out[1], scan_out[3]

The flow now buffers every port after the scan chains are stitched.

Every gate-level run of the synthesized netlist failed from random start
states, and passed from zeros. The same failures appeared on the RTL with a
random start, so the netlist was not at fault. Two causes were found. The
testbench built an entry of its error map with a conditional expression that
read the entry before it existed, and so added random bits to the injected
errors. And the RTL assertions, held off with ``rst_n !== 1'b1``, ran before
the reset had acted in two-state simulation. The bench now builds the entry
in two steps, and every assertion waits until its reset has been seen. All
twelve runs then passed from zeros, ones and random seeds 1 to 20.

The record check failed because ``runs/signoff.csv`` had no row yet.

========================= ============ ==============================
Figure                    Value        Note
========================= ============ ==============================
setup slack               +270.3 ps    SS, func
hold slack                +7.4 ps      FF, func
cells                     5,956        of 40,000 in the limits
cell area                 1,144 um2
die area                  1,960.5 um2
wire length               22,588 um
sample bits per cycle     96           workload run
========================= ============ ==============================
