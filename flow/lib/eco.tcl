# ECO stage

source [file dirname [info script]]/common.tcl
source $flow_dir/lib/reports.tcl
source [level_file eco.tcl]

set clock_tree_built 1
open_stage 6_final $corners
read_constraints
set_layers
dont_use_cells

# Time the routed layout with sign-off's parasitics where a run left
# them for both corners, else with the final stage's own
set signoff_spef {}
if {[info exists ::env(FLOW_SIGNOFF_SPEF)]} {
  set signoff_spef $::env(FLOW_SIGNOFF_SPEF)
}
set spef_corners {slow SS fast FF}
set found {}
dict for {corner code} $spef_corners {
  foreach file $signoff_spef {
    if {[file rootname [file tail $file]] eq $code} {
      dict set found $corner $file
    }
  }
}
if {[dict size $found] == [llength $corners]} {
  dict for {corner file} $found {
    read_spef -corner $corner $file
  }
  set parasitics "sign-off extraction"
} else {
  read_spef $build_dir/6_final.spef
  set parasitics extraction
}
puts "flow: timing the routed layout with $parasitics"

# Find what fails: setup or hold at either corner, slew or load limits
set faults {}
foreach corner $corners {
  foreach side {max min} {
    set worst [worst_slack $corner $side]
    if {$worst ne "" && $worst < 0} {
      lappend faults [format "%s %s %.1f ps" [dict get {max setup min hold} $side] $corner $worst]
    }
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_faults [regexp -all {VIOLATED} $limits]
if {$limit_faults > 0} {
  lappend faults "$limit_faults slew or load limits"
}

# Keep the routed layout, file for file, where nothing changes
proc keep_routed_layout {reason} {
  puts "flow: $reason, the layout stays as it was routed"
  foreach kind {odb def v spef} {
    file copy -force $::build_dir/6_final.$kind $::build_dir/7_eco.$kind
  }
  stage_report 7_eco $::parasitics [dict create changed 0]
  exit
}

if {[llength $faults] == 0 && $hand_edits eq ""} {
  keep_routed_layout "nothing to fix"
}
if {[llength $faults] > 0} {
  puts "flow: to fix: [join $faults {, }]"
} else {
  puts "flow: nothing fails; the edits by hand are made"
}

# Note each cell's master, so that only new and resized cells move
remove_fillers
set masters {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
eval $hand_edits

# Repair what fails, with sizing and buffers only
if {$limit_faults > 0} {
  repair_design
}
if {[string match *setup* $faults]} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {[string match *hold* $faults]} {
  repair_timing -hold -hold_margin 0
}

# Legalize with the unchanged cells locked
set locked {}
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
if {$changed == 0 && [dict size $masters] == [llength [[block] getInsts]]} {
  keep_routed_layout "the repair found no change that helps"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "flow: $changed cells new or resized"

# Route the touched nets again, on a filled layout
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
filler_placement $fill_cells
global_connect
route_in_detail -output_drc $report_dir/7_eco_drc.rpt -verbose 1

set channel [open $report_dir/7_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]

# Write the layout before extraction, which drops the router's patches
save_stage 7_eco
write_def $build_dir/7_eco.def
write_verilog -remove_cells $physical_cells $build_dir/7_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
stage_report 7_eco extraction [dict create changed $changed drc $violations antennas $antennas]
