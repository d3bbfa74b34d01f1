# Partition views

source [file dirname [info script]]/common.tcl

set view [flow_env FLOW_VIEW]
set view_dir $build_dir/views
file mkdir $view_dir

if {$view eq "abstract"} {
  open_stage 3_place
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "flow: wrote views/$design.lef"
  exit
}

# One corner a session, because with several loaded every view gets
# the slow clock-to-output. The SDC leaves out its driving cells here,
# since the writer would count the clock port's driver into each arc.
open_stage 3_place $view
set ::timing_views 1
read_sdc [flow_env FLOW_SDC]
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
puts "flow: wrote views/${design}_$view.lib"
