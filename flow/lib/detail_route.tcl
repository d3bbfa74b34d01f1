# Detailed route stage

source [file dirname [info script]]/common.tcl
source $flow_dir/lib/reports.tcl

set clock_tree_built 1
open_stage 5_1_grt $corners
read_constraints
set_layers
estimate_parasitics -global_routing

# Route only a layout that nearly meets timing: every clock within
# route_setup_share of its period at each corner, and hold met
set misses {}
foreach corner $corners {
  foreach clock [all_clocks] {
    set figures [group_slack [get_name $clock] $corner max]
    if {$figures ne "" && [lindex $figures 0] < -$route_setup_share * [get_property $clock period]} {
      lappend misses [format "%s setup %.1f ps at %s" [get_name $clock] [lindex $figures 0] $corner]
    }
  }
  set hold [worst_slack $corner min]
  if {$hold ne "" && $hold < 0} {
    lappend misses [format "hold %.1f ps at %s" $hold $corner]
  }
}
if {[llength $misses] > 0} {
  error "flow: timing too far from met to route: [join $misses {, }]"
}

route_in_detail -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
save_stage 5_2_route

# Count what the router left and the antenna check finds
set channel [open $report_dir/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report_dir/5_2_route_antennas.rpt]

# Time the routed wires, once the database with the router's patches is saved
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
stage_report 5_2_route extraction [dict create drc $violations antennas $antennas]
