# Placement repair and legalization

source [file dirname [info script]]/common.tcl

open_stage 3_1_global
read_constraints
set_layers
dont_use_cells

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

save_stage 3_place
write_def $build_dir/3_place.def
