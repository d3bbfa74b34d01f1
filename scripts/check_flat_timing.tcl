# Flat timing across the hierarchy

set check_name flat_timing
source [file dirname [info script]]/check_common.tcl

set corner [flow_env CHECK_CORNER]
set code [corner_code $corner]
set mode [flow_env CHECK_MODE]
set sdc [input_file CHECK_SDC]
set grade [check_grade]
if {$design eq $lane_module} {
  give_up "flat timing is run at the top, not on $design"
}
if {$mode eq "func" && $grade eq ""} {
  give_up "the functional constraints need CHECK_GRADE"
}
if {$grade ne ""} {
  say "speed grade $grade"
}

# Keep what the timer says of the constraints: exceptions that name the
# partitions' pins find no path end once the partitions are flat
load_level $design $corner
must "reading $sdc" {with_output_to_variable remarks {read_sdc $sdc}}

# Propagate the clocks once every one has a tree. The SDC's port budgets
# then count from the tree's mean arrival, so the design is linked and
# the SDC read again with clock_tree_built set.
set bare {}
foreach clock [all_clocks] {
  if {![has_tree [get_name $clock]]} {
    lappend bare [get_name $clock]
  }
}
if {[llength $bare] == 0} {
  say "every clock has a tree: reading the constraints again with propagated clocks"
  set clock_tree_built 1
  link_level $design
  must "reading $sdc" {with_output_to_variable remarks {read_sdc $sdc}}
  set_propagated_clock [all_clocks]
  set clocking "propagated"
} else {
  say "no clock tree on [join $bare {, }]: clocks stay ideal"
  set clocking "ideal, since [join $bare {, }] have no tree"
}

set missing [unannotated_nets]
judge [expr {[llength $missing] == 0}] "parasitics on every loaded net ([llength $missing] without)"

# Worst slack, total negative slack and failing endpoints of a group
proc group_slack {group side} {
  set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set failing [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
lappend groups asynchronous {path delay} {gated clock}

set rows [list [list Group "Setup WNS" TNS Failing "Hold WNS" TNS Failing]]
set timed 0
foreach group $groups {
  say "timing $group"
  set setup [group_slack $group max]
  set hold [group_slack $group min]
  if {$setup eq "" && $hold eq ""} {
    continue
  }
  set row [list $group]
  foreach {side figures} [list setup $setup hold $hold] {
    if {$figures eq ""} {
      lappend row - - -
      continue
    }
    incr timed
    lassign $figures wns tns count
    lappend row [ps $wns] [ps $tns] $count
    judge [expr {$wns >= 0}] [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing" \
      $mode $code $group $side $wns $tns $count]
  }
  lappend rows $row
}
if {$timed == 0} {
  give_up "no path was timed"
}

# Worst paths for the report
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
}

set table [format_table $rows]
show_table $table
set text "Flat timing of $design with its partitions, $mode mode, $code\n"
append text "Constraints $sdc, read unchanged[expr {$grade eq {} ? {} : " at the $grade grade"}]\n"
append text "Parasitics [parasitics_source]\n"
append text "Clocks $clocking\n\n"
append text $table
append text "\nThe timer on the constraints:\n[string trim $remarks]\n"
append text "\n$paths"
finish [run_name flat_timing_$mode $corner].rpt $text
