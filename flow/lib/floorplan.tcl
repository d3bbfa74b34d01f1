# Floorplan stage

source [file dirname [info script]]/common.tcl

read_layouts
read_views slow
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

source [level_file floorplan.tcl]

save_stage 2_1_floorplan
