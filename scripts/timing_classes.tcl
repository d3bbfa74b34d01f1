# Timing by class

set check_name timing_classes
source [file dirname [info script]]/check_common.tcl

set step [flow_env CLASSES_STEP]
set grade [flow_env JRX_GRADE]
set run [flow_env CLASSES_RUN]

# Classes of each level in the order of the table. Units of the level
# (registers by the endpoint's instance) follow them, and other comes last.
set named_classes(top) {
  "SYSREF to rising capture"
  "SYSREF to falling capture"
  "rising capture to retiming"
  "falling capture to retiming"
  "release to SRAM read enables"
  "SRAM read address"
  "SRAM read data to descrambler"
  "gearbox and de-mapper to samples"
  "AXI4-Lite inputs"
  "AXI4-Lite outputs"
  "lane data to partitions"
  "partitions to SRAM write ports"
  "scan ports"
  "crossings, set_max_delay"
  "recovery and removal"
}
set named_classes(lane) {
  "inputs lane_data"
  "inputs scan_in"
  "outputs ebuf_*"
  "outputs sts_*"
  "outputs corr_*"
  "outputs scan_out"
  "crossings, set_max_delay"
  "recovery and removal"
}
set role [expr {$design eq $lane_module ? "lane" : "top"}]

# Class of a top endpoint, from its worst path
proc top_class {group start start_port end end_port} {
  if {$group eq "asynchronous"} {
    return "recovery and removal"
  }
  if {$group eq "path delay"} {
    return "crossings, set_max_delay"
  }
  if {$end_port} {
    switch -glob -- $end {
      sample_*  {return "gearbox and de-mapper to samples"}
      s_axi_*   {return "AXI4-Lite outputs"}
      scan_out* {return "scan ports"}
    }
    return other
  }
  if {$start_port} {
    switch -glob -- $start {
      s_axi_*    {return "AXI4-Lite inputs"}
      scan_in*   {return "scan ports"}
      lane_data* {return "lane data to partitions"}
    }
  }
  switch -glob -- $end {
    u_sysref/rise_sample*  {return "SYSREF to rising capture"}
    u_sysref/fall_sample*  {return "SYSREF to falling capture"}
    u_sysref/rise_retimed* {return "rising capture to retiming"}
    u_sysref/fall_retimed* {return "falling capture to retiming"}
    u_ebuf*/u_ram/ren_in -
    u_ebuf*/u_read_gate/*  {return "release to SRAM read enables"}
    u_ebuf*/u_ram/raddr_in* {return "SRAM read address"}
    u_ebuf*/u_ram/* -
    u_ebuf*/u_write_gate/* {return "partitions to SRAM write ports"}
    u_read*/history* -
    u_read*/word*          {return "SRAM read data to descrambler"}
    u_read*/share_* -
    u_demapper/sample_*    {return "gearbox and de-mapper to samples"}
  }
  return [unit_class $end]
}

# Class of a partition endpoint, from its worst path
proc lane_class {group start start_port end end_port} {
  if {$group eq "asynchronous"} {
    return "recovery and removal"
  }
  if {$group eq "path delay"} {
    return "crossings, set_max_delay"
  }
  if {$end_port} {
    switch -glob -- $end {
      ebuf_*    {return "outputs ebuf_*"}
      sts_*     {return "outputs sts_*"}
      corr_*    {return "outputs corr_*"}
      scan_out* {return "outputs scan_out"}
    }
    return other
  }
  if {$start_port} {
    switch -glob -- $start {
      lane_data* {return "inputs lane_data"}
      scan_in*   {return "inputs scan_in"}
    }
    return other
  }
  return [unit_class $end]
}

# Registers by the endpoint's instance: a unit, the spare cells, or the
# level's own registers outside every unit
proc unit_class {end} {
  if {[string match spare* $end]} {
    return "spare cells"
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)/} $end -> unit]} {
    return $unit
  }
  if {[regexp {^[^/]+\$[^/]*/[A-Z]+$} $end]} {
    return "$::design registers"
  }
  return other
}

# Recovery and removal come before bounds, as in the timer's path groups
proc path_kind {path_end} {
  if {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  if {[$path_end is_path_delay]} {
    return "path delay"
  }
  return clocked
}

# Loaded nets without parasitics. OpenROAD gives a top input's own port as
# an input pin of its net, so only instance pins count as loads here.
proc missing_parasitics {} {
  set missing {}
  foreach name [unannotated_nets] {
    set object [get_pins -quiet [exact $name]]
    if {$object eq ""} {
      set object [get_ports -quiet [exact $name]]
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == input"] {
      if {![$pin is_top_level_port]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] > 0} {
      lappend missing $name
    }
  }
  return $missing
}

proc port_pin {pin} {
  return [$pin is_top_level_port]
}

# Time one corner and write its part of the table
proc time_corner {corner} {
  global design grade run
  set code [corner_code $corner]
  set side [dict get {slow max fast min} $corner]
  set check [dict get {slow setup fast hold} $corner]
  set netlist [input_file CLASSES_NETLIST]
  set spef [input_file CLASSES_SPEF]
  set sdc [input_file CHECK_SDC]

  # Take only this level's parasitics
  set channel [open $spef]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> spef_design]} {
    give_up "$spef has no *DESIGN line"
  }
  if {$spef_design ne $design} {
    give_up "$spef holds the parasitics of $spef_design, not of $design"
  }

  # Load the level at one corner
  say "reading the $code libraries"
  must "reading the libraries" {
    read_layouts
    read_views $corner
  }
  say "reading $netlist"
  must "reading $netlist" {read_verilog $netlist}
  must "linking $design" {link_design $design}
  say "reading $spef"
  must "reading $spef" {read_spef $spef}

  # Read the constraints with the trees built, then the parasitics again,
  # since the SDC's loads are timed wrongly until the SPEF is read after them
  set ::clock_tree_built 1
  say "reading $sdc at the $grade grade"
  must "reading $sdc" {read_sdc $sdc}
  set_propagated_clock [all_clocks]
  must "reading $spef" {read_spef $spef}

  set missing [missing_parasitics]
  if {[llength $missing] > 0} {
    give_up "[llength $missing] loaded nets have no parasitics in $spef, such as [lindex $missing 0]"
  }

  # Worst path end of each endpoint
  say "timing $check at $code"
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set end_pin [get_property $path_end endpoint]
    set end [plain_name [get_full_name $end_pin]]
    set slack [get_property $path_end slack]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} {
      continue
    }
    set start_pin [get_property $path_end startpoint]
    dict set worst $end [list $slack [path_kind $path_end] \
      [plain_name [get_full_name $start_pin]] [port_pin $start_pin] [port_pin $end_pin]]
  }
  if {[dict size $worst] == 0} {
    give_up "no $check path was timed"
  }

  # Sum up each class
  set figures {}
  dict for {end found} $worst {
    lassign $found slack group start start_port end_port
    set class [[expr {$design eq $::lane_module ? "lane_class" : "top_class"}] $group $start $start_port $end $end_port]
    if {![dict exists $figures $class]} {
      dict set figures $class [list 0 0 0.0 $slack $start $end]
    }
    lassign [dict get $figures $class] count failing tns wns wns_start wns_end
    incr count
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $wns} {
      lassign [list $slack $start $end] wns wns_start wns_end
    }
    dict set figures $class [list $count $failing $tns $wns $wns_start $wns_end]
  }

  # Hold the classes to the timer's own totals
  set count 0
  set failing 0
  set tns 0.0
  set wns 1e30
  dict for {class found} $figures {
    incr count [lindex $found 0]
    incr failing [lindex $found 1]
    set tns [expr {$tns + [lindex $found 2]}]
    set wns [expr {min($wns, [lindex $found 3])}]
  }
  set timer_failing [sta::endpoint_violation_count $side]
  set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set timer_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set faults {}
  if {$count != [dict size $worst]} {
    lappend faults "the classes hold $count endpoints of [dict size $worst]"
  }
  if {$failing != $timer_failing} {
    lappend faults "the classes hold $failing failing endpoints, the timer counts $timer_failing"
  }
  if {abs($tns - $timer_tns) > 0.05} {
    lappend faults "the classes add up to a TNS of [ps $tns] ps, the timer's is [ps $timer_tns] ps"
  }
  if {abs($wns - $timer_wns) > 0.05} {
    lappend faults "the worst class is at [ps $wns] ps, the timer's WNS is [ps $timer_wns] ps"
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      say "classes do not add up: $fault"
    }
    say "FAIL, the classes do not add up to the timer's totals"
    exit 1
  }
  say "[dict size $figures] classes hold all $count endpoints, $failing failing, TNS [ps $tns] ps, as the timer counts"

  # Write the corner's part, read back by the table step
  set lines [list [list design $design grade $grade run $run corner $code check $check netlist $netlist \
    spef $spef sdc $sdc views [expr {$design ne $::lane_module ? [dict get $::hard_blocks $::lane_module $corner] : ""}]]]
  dict for {class found} $figures {
    lappend lines [list $class {*}$found]
  }
  set channel [open $::report_dir/timing_classes_$corner.part w]
  puts $channel [join $lines \n]
  close $channel
  say "wrote reports/timing_classes_$corner.part"
}

proc read_part {corner} {
  set path $::report_dir/timing_classes_$corner.part
  if {![file isfile $path]} {
    give_up "no [corner_code $corner] part in $path: time that corner first"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set about [lindex $lines 0]
  if {[dict get $about design] ne $::design || [dict get $about grade] ne $::grade
      || [dict get $about run] ne $::run} {
    give_up "$path is of [dict get $about design] at [dict get $about grade] from [dict get $about run]"
  }
  set figures {}
  foreach line [lrange $lines 1 end] {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  return [list $about $figures]
}

proc cells {figures class} {
  if {![dict exists $figures $class]} {
    return {- - -}
  }
  lassign [dict get $figures $class] count failing tns wns
  return [list [ps $wns] [ps $tns] "$failing/$count"]
}

proc total {figures} {
  set count 0
  set failing 0
  set tns 0.0
  set wns 1e30
  dict for {class found} $figures {
    incr count [lindex $found 0]
    incr failing [lindex $found 1]
    set tns [expr {$tns + [lindex $found 2]}]
    set wns [expr {min($wns, [lindex $found 3])}]
  }
  return [list $count $failing $tns $wns]
}

# Join both corners into the table, the TSV and the report
proc write_table {} {
  global design grade run
  lassign [read_part slow] setup_about setup
  lassign [read_part fast] hold_about hold

  set units {}
  foreach class [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    if {$class ni $::named_classes($::role) && $class ne "other"} {
      lappend units $class
    }
  }
  set order [concat $::named_classes($::role) $units other]

  set rows [list [list Class "Setup WNS" TNS "Failing/all" "Hold WNS" TNS "Failing/all"]]
  set tsv [list [join {level grade class setup_wns_ps setup_tns_ps setup_failing setup_endpoints
                       hold_wns_ps hold_tns_ps hold_failing hold_endpoints} \t]]
  foreach class $order {
    if {$class eq "other" && ![dict exists $setup other] && ![dict exists $hold other]} {
      continue
    }
    lappend rows [list $class {*}[cells $setup $class] {*}[cells $hold $class]]
    set line [list $design $grade $class]
    foreach figures [list $setup $hold] {
      if {[dict exists $figures $class]} {
        lassign [dict get $figures $class] count failing tns wns
        lappend line [format %.1f $wns] [format %.1f $tns] $failing $count
      } else {
        lappend line {} {} 0 0
      }
    }
    lappend tsv [join $line \t]
  }
  set totals [list Total]
  foreach figures [list $setup $hold] {
    lassign [total $figures] count failing tns wns
    lappend totals [ps $wns] [ps $tns] "$failing/$count"
  }
  lappend rows $totals

  # Worst path of each class that fails
  set worst_rows [list [list Check Class "Slack ps" Startpoint Endpoint]]
  foreach {check figures} [list setup $setup hold $hold] {
    foreach class $order {
      if {![dict exists $figures $class]} {
        continue
      }
      lassign [dict get $figures $class] count failing tns wns start end
      if {$failing > 0} {
        lappend worst_rows [list $check $class [ps $wns] $start $end]
      }
    }
  }

  set table [format_table $rows]
  say "$design at the $grade grade, setup at SS and hold at FF, ps:"
  show_table $table
  set text "Timing by class of $design at the $grade grade\n"
  append text "Sign-off run $run\n"
  append text "Netlist [dict get $setup_about netlist]\n"
  append text "Parasitics [dict get $setup_about spef] (SS), [dict get $hold_about spef] (FF)\n"
  append text "Constraints [dict get $setup_about sdc], JRX_GRADE=$grade, clocks propagated\n"
  if {[dict get $setup_about views] ne ""} {
    append text "Partition views [dict get $setup_about views] (SS), [dict get $hold_about views] (FF)\n"
  }
  append text "Setup is timed at SS and hold at FF, each corner in a session of its own. Each endpoint\n"
  append text "counts once, in the class of its worst path, and the classes add up to the timer's totals.\n"
  append text "Slack in ps.\n\n"
  append text $table
  if {[llength $worst_rows] > 1} {
    append text "\nWorst path of each failing class\n\n[format_table $worst_rows]"
  }
  write_report timing_classes.rpt $text
  write_report timing_classes.tsv "[join $tsv \n]\n"
  say "report in [file tail $::build_dir]/reports/timing_classes.rpt and .tsv"
}

switch -- $step {
  slow -
  fast {time_corner $step}
  table {write_table}
  default {give_up "CLASSES_STEP is $step, not slow, fast or table"}
}
