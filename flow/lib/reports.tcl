# Stage reports

source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/regions.tcl

set corner_names {slow {SS (0.63 V, 100 C)} fast {FF (0.77 V, 0 C)} typical {TT (0.7 V, 25 C)}}
set corner_codes {slow SS fast FF typical TT}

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

proc path_line {path_end} {
  return [format "  %8.1f  depth %2d  %s -> %s\n" [get_property $path_end slack] [logic_depth $path_end] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Count the standard cells without taps and fill, their area and threshold mix
proc cell_figures {} {
  set cells 0
  set area 0.0
  set vt_count [dict create R 0 L 0 SL 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }
  return [list $cells $area $vt_count]
}

proc path_groups {} {
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  return [concat $groups {{path delay} asynchronous {gated clock}}]
}

# Find the clock arrival at the pins of macros: SRAM clocks, and each
# partition's clock pin with the latest insertion that its view gives
proc macro_clock_pins {scene} {
  set rows {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [sta_pin $inst [[$iterm getMTerm] getName]]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      set clock [get_name [lindex $clocks 0]]
      lassign [clock_arrival $pin $clock $scene] early late
      set inside 0.0
      set name [$master getName]
      if {[dict exists $::hard_blocks $name]} {
        set inside [lindex [view_insertion [dict get $::hard_blocks $name $scene] [[$iterm getMTerm] getName] \
                              [get_property $pin slew_max_rise]] 1]
      }
      lappend rows [list $clock [get_full_name $pin] [expr {($early + $late) / 2.0}] $inside]
    }
  }
  return $rows
}

# Measure the partition's capture budget bit by bit: delay from the pin to
# D less delay from the clock pin to CK, late at one corner
proc capture_budget {scene} {
  set rows {}
  foreach flop [get_cells $::capture_flops] {
    set inst [sta::sta_to_db_inst $flop]
    set net [[$inst findITerm D] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set data [port_delay [get_ports [exact $port]] [sta_pin $inst D] $scene]
    set clock [lindex [clock_arrival [sta_pin $inst CLK] $::capture_clock $scene] 1]
    lappend rows [list $port $data $clock [expr {$data - $clock}]]
  }
  return [lsort -dictionary -index 0 $rows]
}

# Read the partition's capture budget of each bit at one corner from the
# report of its hand-off layout, if it has one
proc partition_capture {scene} {
  set file [file dirname $::views]/reports/[flow_env FLOW_HANDOFF 6_final]_capture.tsv
  set found {}
  if {![file exists $file]} {
    return $found
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    lassign $line corner port data clock budget
    if {$corner eq $scene} {
      dict set found $port $budget
    }
  }
  close $channel
  return $found
}

# Report one stage with its size, the timing of each clock at each corner,
# the trees and the lane capture, and append a line to the summary
proc stage_report {stage parasitics {extra {}}} {
  set text "Design $::design, stage $stage, parasitics from $parasitics\n"
  append text "Constraints [file tail [flow_env FLOW_SDC]], derates 5% on cells and nets, 10% on $::sram_name\n"
  foreach corner $::corners {
    append text "Corner $corner: [dict get $::corner_names $corner]\n"
  }
  append text "\n"

  # Report the size
  lassign [cell_figures] cells area vt_count
  append text [format "Standard cells   %8d   %9.1f um2 (taps and fill left out)\n" $cells $area]
  dict for {vt count} $vt_count {
    append text [format "  %-3s VT        %8d   %5.1f%%\n" $vt $count [expr {100.0 * $count / $cells}]]
  }
  append text "\nRegion          area um2   used um2   utilization\n"
  set utilization {}
  foreach {name figures} [region_utilization] {
    lassign $figures region_area used ratio
    append text [format "%-14s %9.1f  %9.1f   %5.1f%%\n" $name $region_area $used [expr {100 * $ratio}]]
    lappend utilization [format "%s %.1f%%" $name [expr {100 * $ratio}]]
  }
  dict for {name value} $extra {
    append text [format "%-14s %s\n" $name $value]
  }

  # Report slack by path group and corner
  set summary [dict create]
  append text "\nGroup            corner  setup WNS   TNS ps   fails   hold WNS   TNS ps   fails\n"
  foreach corner $::corners {
    set code [dict get $::corner_codes $corner]
    foreach group [path_groups] {
      set setup [group_slack $group $corner max]
      set hold [group_slack $group $corner min]
      if {$setup eq "" && $hold eq ""} {
        continue
      }
      set line [format "%-16s %-6s" $group $code]
      foreach figures [list $setup $hold] {
        if {$figures eq ""} {
          append line [format " %10s %8s %7s" - - -]
        } else {
          lassign $figures wns tns count
          append line [format " %10.1f %8.1f %7d" $wns $tns $count]
        }
      }
      append text "$line\n"
    }
    foreach side {max min} {
      set worst [worst_slack $corner $side]
      set tns 0.0
      foreach group [path_groups] {
        set figures [group_slack $group $corner $side]
        if {$figures ne ""} {
          set tns [expr {$tns + [lindex $figures 1]}]
        }
      }
      dict set summary $code $side [list $worst $tns]
    }
  }

  # Report the trees: register latency and skew, clock pins of macros
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    append text "\nClock        corner  registers  latency min   mean    max   skew ps\n"
    foreach corner $::corners {
      set code [dict get $::corner_codes $corner]
      foreach clock [all_clocks] {
        set latencies [dict values [register_latencies [get_name $clock] $corner]]
        if {[llength $latencies] == 0} {
          continue
        }
        lassign [range_of $latencies] low high
        append text [format "%-12s %-6s %9d %11.1f %7.1f %6.1f %9.1f\n" [get_name $clock] $code \
          [llength $latencies] $low [mean $latencies] $high [expr {$high - $low}]]
      }
    }
    set macro_lines ""
    foreach corner $::corners {
      set code [dict get $::corner_codes $corner]
      foreach row [macro_clock_pins $corner] {
        lassign $row clock pin arrival inside
        append macro_lines [format "%-12s %-6s %-28s %8.1f %8.1f %8.1f\n" $clock $code $pin $arrival $inside \
          [expr {$arrival + $inside}]]
      }
    }
    if {$macro_lines ne ""} {
      append text "\nClock        corner  macro pin                     at pin   inside    total ps\n$macro_lines"
    }
  }

  # Report the lane capture once there is a tree
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$tree && [info exists ::capture_flops]} {
    append text "\nCapture budget, pin to D less clock pin to CK (ps)\n"
    set table ""
    foreach corner $::corners {
      set code [dict get $::corner_codes $corner]
      set rows [capture_budget $corner]
      set budgets [lmap row $rows {lindex $row 3}]
      lassign [range_of $budgets] low high
      append text [format "  %-3s %7.1f to %6.1f   data %6.1f to %6.1f   clock %6.1f to %6.1f\n" $code $low $high \
        {*}[range_of [lmap row $rows {lindex $row 1}]] {*}[range_of [lmap row $rows {lindex $row 2}]]]
      dict set summary $code capture [list $low $high]
      foreach row $rows {
        append table "$corner [format {%s %.2f %.2f %.2f} {*}$row]\n"
      }
    }
    write_report ${stage}_capture.tsv $table
  }

  # Report the top's lane data to the partition, and the whole capture
  # budget with the partition's own
  if {[llength $::hard_blocks] > 0} {
    append text "\nLane data, pin to partition pin, and capture budget with the partition's (ps)\n"
    foreach corner $::corners {
      set code [dict get $::corner_codes $corner]
      set inside [partition_capture $corner]
      foreach lane {0 1 2 3} {
        set clock_pin [get_pins u_lane$lane/lane_clk]
        set clock [lindex [clock_arrival $clock_pin lane_clk$lane $corner] 1]
        set delays {}
        set budgets {}
        foreach port [get_ports lane_data$lane*] {
          set bit [regsub {^lane_data\d+} [get_name $port] lane_data]
          set delay [port_delay $port [get_pins [exact u_lane$lane/$bit]] $corner]
          lappend delays $delay
          if {[dict exists $inside $bit]} {
            lappend budgets [expr {$delay - $clock + [dict get $inside $bit]}]
          }
        }
        set line [format "  %-3s lane %d  data %6.1f to %6.1f  clock %6.1f" $code $lane {*}[range_of $delays] $clock]
        if {$tree && [llength $budgets] > 0} {
          lassign [range_of $budgets] low high
          append line [format "  budget %6.1f to %6.1f" $low $high]
          dict set summary $code capture$lane [list $low $high]
        }
        append text "$line\n"
      }
    }
  }

  # List the worst paths at the first corner
  set corner [lindex $::corners 0]
  append text "\nWorst paths at [dict get $::corner_codes $corner] (slack ps, cells on the path, start -> end)\n"
  foreach group [path_groups] {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -scenes $corner \
                 -group_path_count 10 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    append text "\n$group\n"
    foreach path_end $worst {
      append text [path_line $path_end]
    }
  }
  append text "\nWorst register-to-register paths at [dict get $::corner_codes $corner]\n"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set inner [find_timing_paths -path_delay max -from [all_registers -clock $name -clock_pins] \
                 -to [all_registers -clock $name -data_pins] -path_group [list $name] -scenes $corner \
                 -group_path_count 5 -endpoint_path_count 1]
    if {[llength $inner] == 0} {
      continue
    }
    append text "$name\n"
    foreach path_end $inner {
      append text [path_line $path_end]
    }
  }
  append text "\nWorst hold paths at each corner\n"
  foreach corner $::corners {
    append text "[dict get $::corner_codes $corner]\n"
    set worst [find_timing_paths -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1]
    set worst [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst]
    foreach path_end [lrange $worst 0 4] {
      append text [path_line $path_end]
    }
  }

  write_report ${stage}_timing.rpt $text
  puts $text

  # Write full paths and limits
  with_output_to_variable details {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
  write_report ${stage}_paths.rpt $details
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  write_report ${stage}_limits.rpt $limits

  # Append one line for the run table
  set line [format "%-10s" $stage]
  dict for {code figures} $summary {
    lassign [dict get $figures max] wns tns
    lassign [dict get $figures min] hold hold_tns
    append line [format "  %s setup %.1f/%.1f hold %.1f/%.1f" $code $wns $tns $hold $hold_tns]
    dict for {key range} $figures {
      if {[string match capture* $key]} {
        append line [format " %s %.1f..%.1f" $key {*}$range]
      }
    }
  }
  append line [format "  cells %d  area %.1f  utilization %s" $cells $area [join $utilization ", "]]
  dict for {name value} $extra {
    append line "  $name $value"
  }
  set channel [open $::report_dir/summary.txt a]
  puts $channel $line
  close $channel
}
