# Deep-buffer lane partition settings

source [file dirname [info script]]/../jrx_lane/setup.tcl

# Floorplan. The core keeps release 1.4's width, and with it the south
# pins, and takes whole rows for the deep netlist at 56% starting
# utilization, so that the partition grows north alone.
unset core_height
set utilization 0.56

# Scan enable tree. Repair left the scan enable a chain of ten buffers,
# 0.88 ns from the pin to the last scan flop, which the top's bound of one
# core cycle on scan_en then misses by 122 ps through the partition's view.
set tree_ports {scan_en}
