# Global placement and scan stitching

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_stitch.tcl

open_stage 2_floorplan
read_constraints
set_layers
dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed

stitch_chains

save_stage 3_1_global
