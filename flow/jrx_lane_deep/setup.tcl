# Deep-buffer lane partition settings

source [file dirname [info script]]/../jrx_lane/setup.tcl

# Floorplan. The core keeps release 1.4's width, and with it the south
# pins, and takes whole rows for the deep netlist at 56% starting
# utilization, so that the partition grows north alone.
unset core_height
set utilization 0.56
