# Clock skew and insertion from the block pins

set check_name clocks
source [file dirname [info script]]/check_common.tcl

set corner [flow_env CHECK_CORNER]
set code [corner_code $corner]
set grade [need_grade]

# Limits by clock name, skew then insertion, in ps. cfg_clk is balanced to
# core_clk, so it takes core_clk's insertion limit and the pair is held to
# one skew as well.
set limits {
  core_clk  {80 350}
  cfg_clk   {80 350}
  lane_clk* {100 595}
}
set balanced_pair {core_clk cfg_clk}

say "speed grade $grade"
load_level $design $corner
set sdc [input_file CHECK_SDC]
must "reading $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set missing [unannotated_nets]
judge [expr {[llength $missing] == 0}] "parasitics on every loaded net ([llength $missing] without)"

proc limits_of {clock} {
  foreach {pattern values} $::limits {
    if {[string match $pattern $clock]} {
      return $values
    }
  }
  give_up "no limits for clock $clock"
}

# Latency of every sink from the clock's own pin, mean of early and late
proc sink_latencies {clock sinks} {
  set origin [mean_arrival [get_property [get_clocks $clock] sources] $clock]
  set latencies {}
  set unreached {}
  foreach pin $sinks {
    set arrival [mean_arrival $pin $clock]
    if {$arrival eq "" || $origin eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict set latencies [get_full_name $pin] [expr {$arrival - $origin}]
  }
  if {[llength $unreached] == 0} {
    judge 1 "$clock reaches every sink"
  } else {
    judge 0 "$clock does not reach [llength $unreached] sinks, such as [lindex $unreached 0]"
  }
  return $latencies
}

set rows [list [list Clock Sinks "Largest leaf" "Insertion min" Mean Max Skew "Skew limit" "Insertion limit"]]
set all_latencies {}
foreach clock [lsort [lmap found [all_clocks] {get_name $found}]] {
  lassign [limits_of $clock] skew_limit insertion_limit
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    judge 0 "$clock reaches no register"
    continue
  }
  set leaf [largest_leaf $sinks]
  say "$clock: [llength $sinks] sinks, largest leaf $leaf pins"
  set latencies [sink_latencies $clock $sinks]
  dict set all_latencies $clock $latencies
  set values [dict values $latencies]
  if {[llength $values] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set skew [expr {$high - $low}]
  lappend rows [list $clock [llength $values] $leaf [ps $low] [ps $mean] [ps $high] [ps $skew] $skew_limit $insertion_limit]

  if {$leaf <= $leaf_limit} {
    judge 1 [format "%s %s: clock tree built, largest leaf %d pins" $clock $code $leaf]
  } else {
    judge 0 [format "%s %s: no clock tree, %d clock pins on one net (a leaf holds at most %d)" \
      $clock $code $leaf $leaf_limit]
  }
  judge [expr {$skew <= $skew_limit}] [format "%s %s: skew %.1f ps, at most %d ps" $clock $code $skew $skew_limit]
  judge [expr {$high <= $insertion_limit}] [format "%s %s: insertion %.1f ps, at most %d ps" \
    $clock $code $high $insertion_limit]
}

# The synchronous pair, balanced to each other
if {[dict exists $all_latencies [lindex $balanced_pair 0]] && [dict exists $all_latencies [lindex $balanced_pair 1]]} {
  set values {}
  foreach clock $balanced_pair {
    lappend values {*}[dict values [dict get $all_latencies $clock]]
  }
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set skew_limit [lindex [limits_of [lindex $balanced_pair 0]] 0]
  lappend rows [list [join $balanced_pair +] [llength $values] - - - - [ps $skew] $skew_limit -]
  judge [expr {$skew <= $skew_limit}] [format "%s %s: skew across both %.1f ps, at most %d ps" \
    [join $balanced_pair " and "] $code $skew $skew_limit]
}

# Latest and earliest sinks of each clock, for the report
set details ""
dict for {clock latencies} $all_latencies {
  set sorted [lsort -real -stride 2 -index 1 $latencies]
  if {[llength $sorted] == 0} {
    continue
  }
  append details [format "%s earliest %7.1f ps  %s\n" $clock [lindex $sorted 1] [lindex $sorted 0]]
  append details [format "%s latest   %7.1f ps  %s\n" $clock [lindex $sorted end] [lindex $sorted end-1]]
}

set table [format_table $rows]
show_table $table
set text "Clock trees of $design at $code, from each clock's block pin\n"
append text "Constraints $sdc at the $grade grade\n"
append text "Parasitics [parasitics_source]\n"
append text "No derates. Latency is the mean of the early and late arrival of the rising edge at each register\n"
append text "clock pin and SRAM clock pin. A leaf of more than $leaf_limit pins means no tree.\n\n"
append text $table
append text "\n$details"
finish [run_name clocks $corner].rpt $text
