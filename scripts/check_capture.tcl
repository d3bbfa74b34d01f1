# Lane capture budget

set check_name capture
source [file dirname [info script]]/check_common.tcl

set corner [flow_env CHECK_CORNER]
set code [corner_code $corner]
set grade [need_grade]
set limit 150.0
set csv_file [run_name capture $corner].csv

say "speed grade $grade"
load_level $design $corner
set sdc [input_file CHECK_SDC]
must "reading $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]

# Take the corner's own delays: the budget is set before derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set missing [unannotated_nets]
judge [expr {[llength $missing] == 0}] "parasitics on every loaded net ([llength $missing] without)"

# Data ports by lane: lane_dataK[i] at the top, lane_data[i] alone
set lanes {}
foreach port [get_ports lane_data*] {
  if {![regexp {^lane_data(\d*)\[(\d+)\]$} [get_name $port] -> lane bit]} {
    give_up "unexpected data port [get_name $port]"
  }
  dict lappend lanes $lane [list $bit $port]
}
if {[dict size $lanes] == 0} {
  give_up "no lane_data ports"
}

# Delay from a port to a pin past the port's input delay: the longest
# late one or the shortest early one, over both edges at the pin. The
# worst path by slack can be the other edge, whose setup or hold differs.
# The path's points are not read, because the timer's handles to them
# go stale after some hundreds of searches.
proc port_delay {port pin side} {
  set delays {}
  set start [get_property $port arrival_$side]
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -from $port -to $pin -path_delay ${side}_$edge] 0]
    if {$path_end eq ""} {
      continue
    }
    lappend delays [expr {[get_property $path_end arrival] - $start}]
  }
  if {[llength $delays] == 0} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
}

set csv "level,corner,lane,bit,port,flop,data_early_ps,data_late_ps,clock_ps,budget_early_ps,budget_late_ps\n"
set rows [list [list Lane Bits "Data ps" "Clock ps" "Budget min" "Budget max" Outside]]
dict for {lane bits} $lanes {
  set clock [get_clocks -quiet lane_clk$lane]
  if {$clock eq ""} {
    give_up "no clock lane_clk$lane"
  }
  set clock_name [get_name $clock]
  set clock_port [get_ports lane_clk$lane]
  set clock_origin [mean_arrival $clock_port $clock_name]
  set name [expr {$lane eq "" ? "partition" : "lane $lane"}]
  say "$name: [llength $bits] bits against $clock_name"
  set data_values {}
  set clock_values {}
  set budgets {}
  set outside 0
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit port
    set port_name [get_name $port]

    # Find the one register that the bit reaches
    set ends {}
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 8 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      dict set ends [get_full_name $pin] $pin
    }
    if {[dict size $ends] != 1} {
      judge 0 "$port_name reaches [dict size $ends] registers, not one"
      continue
    }
    set d_pin [lindex [dict values $ends] 0]
    set flop [get_full_name [get_property $d_pin instance]]
    set ck_pin [get_pins -of_objects [get_property $d_pin instance] -filter "is_register_clock == 1"]

    set early [port_delay $port $d_pin min]
    set late [port_delay $port $d_pin max]
    set arrival [mean_arrival $ck_pin $clock_name]
    if {$early eq "" || $late eq "" || $arrival eq "" || $clock_origin eq ""} {
      judge 0 "$port_name has no timed path to $flop"
      continue
    }
    set clock_delay [expr {$arrival - $clock_origin}]
    set low [expr {$early - $clock_delay}]
    set high [expr {$late - $clock_delay}]
    lappend data_values $early $late
    lappend clock_values $clock_delay
    lappend budgets $low $high
    if {$low < -$limit || $high > $limit} {
      incr outside
    }
    append csv [join [list $design $code $lane $bit $port_name $flop \
                        [ps $early] [ps $late] [ps $clock_delay] [ps $low] [ps $high]] ,]\n
  }
  if {[llength $budgets] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$budgets]
  set high [tcl::mathfunc::max {*}$budgets]
  lappend rows [list $name [expr {[llength $budgets] / 2}] \
    "[ps [tcl::mathfunc::min {*}$data_values]]..[ps [tcl::mathfunc::max {*}$data_values]]" \
    "[ps [tcl::mathfunc::min {*}$clock_values]]..[ps [tcl::mathfunc::max {*}$clock_values]]" \
    [ps $low] [ps $high] $outside]
  judge [expr {$outside == 0 && [llength $budgets] == 2 * [llength $bits]}] \
    [format "%s %s: budget %.1f to %.1f ps, limit +/-%.0f ps, %d of %d bits outside" \
       $name $code $low $high $limit $outside [llength $bits]]
}

set channel [open $report_dir/$csv_file w]
puts -nonewline $channel $csv
close $channel
say "per-bit table in [file tail $build_dir]/reports/$csv_file"

set table [format_table $rows]
show_table $table
set text "Capture budget of $design at $code, pin to D less clock pin to CK\n"
append text "Constraints $sdc at the $grade grade\n"
append text "Parasitics [parasitics_source]\n"
append text "Clocks propagated, no derates. Each bit gives its early and late data delay, over both edges,\n"
append text "against the mean of the early and late clock arrival.\n\n"
append text $table
finish [run_name capture $corner].rpt $text
