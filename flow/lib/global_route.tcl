# Global route stage

source [file dirname [info script]]/common.tcl
source $flow_dir/lib/reports.tcl

set clock_tree_built 1
open_stage 4_cts $corners
read_constraints
set_layers
dont_use_cells
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# Route the nets. Overflow stops the stage and leaves the crowded places
# in the congestion report.
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# Stop where the write clocks' lead leaves an SRAM under the hold margin
# at FF on the routes, since hold repair keeps off the write wires
if {[info exists write_hold_floor]} {
  foreach sram $srams slack [write_hold fast] {
    puts [format "flow: %s write hold at FF on global routes %+.1f ps" $sram $slack]
    if {$slack < $hold_margin} {
      error [format "flow: %s write hold %+.1f ps at FF on global routes is under the %.1f ps margin" \
               $sram $slack $hold_margin]
    }
  }
}

# Repair on the routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Repair antennas on the routes where the kit's rules find any
set antennas [check_antennas -report_file $report_dir/5_1_grt_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $report_dir/5_1_grt_antennas.rpt]
}

# Fill the rows ahead of detailed routing, because the decap cells have
# metal of their own that the router must see
filler_placement $fill_cells
global_connect

stage_report 5_1_grt {global routes} [dict create overflow 0 antennas $antennas]
save_stage 5_1_grt
