# Global placement and scan stitching

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/reset_tree.tcl
source [file dirname [info script]]/spares.tcl

open_stage 2_floorplan
read_constraints
set_layers
dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Trees of strong buffers on the reset nets, before repair sees them
build_reset_trees

# Spare clusters within reach of every register, ahead of the chains
# that take their scan flops. FLOW_SPARES=0 leaves them out, for a
# comparison run.
if {[flow_env FLOW_SPARES 1]} {
  set clusters [insert_spares $spare_radius]
  global_connect
  puts "flow: $clusters spare clusters"
} else {
  puts "flow: no spare clusters, as FLOW_SPARES asks"
}

stitch_chains

# Buffer the ports once the chains have their scan ports
buffer_bare_ports $boundary_buffer $unbuffered_ports

save_stage 3_1_global
