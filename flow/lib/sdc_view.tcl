# Constraint views

set mode [flow_env FLOW_MODE]
set corner [flow_env FLOW_CORNER]
set mode_sdc [flow_env FLOW_MODE_SDC]
set sdc_out [flow_env FLOW_SDC_OUT]
set code [dict get {slow SS fast FF typical TT} $corner]

# Name the view by its grade where the mode's constraints read one
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
set name [expr {$grade eq "" ? $mode : "${mode}_$grade"}]
set grade_text [expr {$grade eq "" ? "" : ", $grade grade"}]

# Read the layout and its parasitics before the constraints, as sign-off
# does, so that the reference pins are chosen on the extracted clock trees.
# at_mean_arrival picks one reference pin for all the corners loaded, so a
# sign-off mode is read with its corner alone, as sign-off reads it, and
# the flow's own constraints with the corners of the final report.
if {$mode eq "flow"} {
  open_stage $source $corners
  set scenes [list -scenes $corner]
  set scene [list -scene $corner]
} else {
  open_stage $source $corner
  set scenes {}
  set scene {}
}
read_spef $build_dir/$source.spef
read_constraints $mode_sdc

# Record the worst slack of each path group, for views-check
proc worst_slack_of {group side} {
  set worst [find_timing_paths -path_delay $side -path_group [list $group] {*}$::scenes \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return -
  }
  return [format %.3f [get_property [lindex $worst 0] slack]]
}

set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups {path delay} asynchronous {gated clock}
set figures "# group\tsetup\thold, ps, $design $mode mode$grade_text at $code, [file tail $mode_sdc] on $source\n"
foreach group $groups {
  set setup [worst_slack_of $group max]
  set hold [worst_slack_of $group min]
  if {$setup ne "-" || $hold ne "-"} {
    append figures "$group\t$setup\t$hold\n"
  }
}
set figures_file $report_dir/${source}_timing_${name}_$corner.tsv
set channel [open $figures_file w]
puts -nonewline $channel $figures
close $channel
puts "flow: wrote reports/[file tail $figures_file]"

# Return the early and late arrival of a clock's rising edge at a pin
proc reference_arrival {pin clock} {
  with_output_to_variable text {report_arrival {*}$::scene -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "flow: $clock reaches no rising edge at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Return the reconvergence credit of the worst path through a port on one
# side, 0 where no path is timed
proc port_credit {port direction side} {
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {report_checks $where $port -path_delay $side {*}$::scenes -digits 6}
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    return [expr {abs($credit)}]
  }
  return 0.0
}

# Write the constraints as the timer holds them
set scratch $build_dir/sdc_view_${name}_$corner.sdc
write_sdc -digits 6 $scratch
set channel [open $scratch]
set lines [split [read $channel] \n]
close $channel
file delete $scratch

# Resolve each delay that counts from a reference pin. The reference pin
# is the register nearest the mean clock arrival, and the timer counts
# from its late arrival for -max inputs and -min outputs, else from its
# early one. It also credits the clock path that the port's register
# shares with the reference pin, which a number cannot carry, so each
# port's number takes the credit of its worst path. That keeps every
# port's worst slack exact, and a path with less shared clock reads
# pessimistic by the difference.
set pattern {^set_(input|output)_delay (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{([^\}]+)\}\])$}
set resolved 0
set text ""
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {![string match *-reference_pin* $line]} {
    # Name the driving cell without its library, which with several
    # corners loaded is the first corner's
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    append text "$line\n"
    continue
  }
  if {![regexp $pattern $line -> direction delay options pin_name ports port_name]} {
    error "flow: cannot resolve the line: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
    error "flow: no rising clock edge in the line: $line"
  }
  if {[string match "*-max*" $options]} {
    set sides max
  } elseif {[string match "*-min*" $options]} {
    set sides min
  } else {
    set sides {max min}
  }
  set pin [get_pins $pin_name]
  set port [get_ports $port_name]
  lassign [reference_arrival $pin $clock] early late
  foreach side $sides {
    set credit [port_credit $port $direction $side]
    switch $direction,$side {
      input,max  {set value [expr {$delay + $late - $credit}]}
      input,min  {set value [expr {$delay + $early + $credit}]}
      output,max {set value [expr {$delay - $early - $credit}]}
      output,min {set value [expr {$delay - $late + $credit}]}
    }
    set words $options
    if {[llength $sides] > 1} {
      append words " -$side"
    }
    append text [format "set_%s_delay %.3f %s %s\n" $direction $value $words $ports]
  }
  incr resolved
}

foreach word {reference_pin at_mean_arrival mean_clock_arrival source} {
  if {[regexp "(^|\\s|-)$word\\s" $text]} {
    error "flow: the resolved view still holds $word"
  }
}

set title "# $design constraints, $mode mode$grade_text at $code, port delays resolved on the $source layout\n"
set channel [open $sdc_out w]
puts -nonewline $channel "$title$text"
close $channel
puts "flow: resolved $resolved port delays into [file tail $sdc_out]"
