# Global placement and scan stitching

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/port_buffers.tcl

open_stage 2_floorplan
read_constraints
set_layers
dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

stitch_chains

# Buffer the ports once the chains have their scan ports
buffer_bare_ports $boundary_buffer $unbuffered_ports

save_stage 3_1_global
