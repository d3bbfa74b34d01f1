# Placed timing and size report

source [file dirname [info script]]/common.tcl
source $flow_dir/lib/reports.tcl

open_stage 3_place $corners
read_constraints
estimate_parasitics -placement

stage_report 3_place placement
