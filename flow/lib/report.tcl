# Placed timing and size report

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/regions.tcl

open_stage 3_place slow
read_constraints
estimate_parasitics -placement

proc logic_depth {path_end} {
  set start [[get_property $path_end startpoint] instance]
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne $start} {
      incr cells
    }
  }
  return $cells
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

set text ""
append text "Design $design, placed, SS corner (0.63 V, 100 C), estimated wires\n"
append text "Constraints [file tail [flow_env FLOW_SDC]], derates 5% on cells and nets, 10% on $sram_name\n\n"

# Size
set cells 0
set area 0.0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
append text [format "Standard cells   %8d   %9.1f um2 (taps left out)\n" $cells $area]
dict for {vt count} $vt_count {
  append text [format "  %-3s VT        %8d   %5.1f%%\n" $vt $count [expr {100.0 * $count / $cells}]]
}
append text "\nRegion          area um2   used um2   utilization\n"
foreach {name figures} [region_utilization] {
  lassign $figures region_area used ratio
  append text [format "%-14s %9.1f  %9.1f   %5.1f%%\n" $name $region_area $used [expr {100 * $ratio}]]
}

# Setup slack by path group
append text "\nGroup            period ps   WNS ps    TNS ps   failing ends\n"
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock] [get_property $clock period]
}
lappend groups {path delay} - asynchronous - {gated clock} -
set worst_paths ""
foreach {group period} $groups {
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 10 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set wns [get_property [lindex $worst 0] slack]
  append text [format "%-16s %9s %9.1f %9.1f   %d\n" $group $period $wns $tns [llength $failing]]
  append worst_paths "\n$group\n"
  foreach path_end $worst {
    append worst_paths [format "  %8.1f  depth %2d  %s -> %s\n" [get_property $path_end slack] \
      [logic_depth $path_end] [pin_name [get_property $path_end startpoint]] \
      [pin_name [get_property $path_end endpoint]]]
  }
}
append text "\nWorst paths (slack ps, cells on the path, start -> end)\n$worst_paths"

# Register to register, where the logic's owners can shorten paths
append text "\nWorst register-to-register paths\n"
foreach clock [all_clocks] {
  set inner [find_timing_paths -path_delay max -from [all_registers -clock [get_name $clock] -clock_pins] \
               -to [all_registers -clock [get_name $clock] -data_pins] -path_group [list [get_name $clock]] \
               -group_path_count 5 -endpoint_path_count 1]
  if {[llength $inner] == 0} {
    continue
  }
  append text "[get_name $clock]\n"
  foreach path_end $inner {
    append text [format "  %8.1f  depth %2d  %s -> %s\n" [get_property $path_end slack] \
      [logic_depth $path_end] [pin_name [get_property $path_end startpoint]] \
      [pin_name [get_property $path_end endpoint]]]
  }
}

# Lane data from the pin to the partition, through the matched buffers
if {[llength $hard_blocks] > 0} {
  append text "\nLane data, pin to partition pin (ps)\n"
  foreach lane {0 1 2 3} {
    set delays {}
    foreach port [get_ports lane_data$lane*] {
      set path_end [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
      set points [get_property $path_end points]
      lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    append text [format "  lane %d  %6.1f to %6.1f\n" $lane \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
}

write_report 3_place_timing.rpt $text
puts $text

# Full paths for the owners of the logic
with_output_to_variable details {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
write_report 3_place_paths.rpt $details
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_report 3_place_limits.rpt $limits
