# Timing measurements

# Return the early and late arrival, in ps, of a clock's rising source edge
# at a pin, whichever way the tree turns it, or nothing where it does not
# reach
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set pattern "\\($clock \\^\\) \[rf\] (\[-0-9.\]+):(\[-0-9.\]+)"
  if {[regexp $pattern $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Return the latency of each register clock pin of a clock, midway between
# early and late, as sign-off counts it. Macros are left out.
proc register_latencies {clock scene} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set times [clock_arrival $pin $clock $scene]
    if {$times eq ""} {
      continue
    }
    lassign $times early late
    dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc range_of {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Return the delay of the latest path from a port to a pin, past the port's
# own arrival, so that input delays and ideal clock edges drop out
proc port_delay {port to scene} {
  set path_end [lindex [find_timing_paths -from $port -to $to -path_delay max -scenes $scene] 0]
  if {$path_end eq ""} {
    return ""
  }
  set points [get_property $path_end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Read the insertion delay that a block's timing view gives for a clock
# pin, the rising edge at an input slew: {min max} of its clock tree path
# arcs, 0 where it has none
proc view_insertion {view pin slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "flow: no pin $pin in $view"
  }
  set end [string first "    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set body [string range $text $start $end]
  set found {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(([\w]+)\) \{\s*values\("([-0-9.,]+)"\)} $side]
    if {![regexp $pattern $body -> template values]} {
      lappend found 0.0
      continue
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend found [lindex $values 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([-0-9.,]+)"\)} $template]
    regexp $pattern $text -> index
    lappend found [interpolate [split $index ,] $values $slew]
  }
  return $found
}

# Interpolate linearly in a table, held at its ends
proc interpolate {index values at} {
  if {$at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$at <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
}

# Return the worst slack, total negative slack and failing count of one
# path group at one scene, or nothing where the group has no path
proc group_slack {group scene side} {
  set worst [find_timing_paths -path_delay $side -path_group [list $group] -scenes $scene \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set failing [find_timing_paths -path_delay $side -path_group [list $group] -scenes $scene \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

# Return the worst slack of the design at one scene, setup (max) or hold (min)
proc worst_slack {scene side} {
  set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap path_end $worst {get_property $path_end slack}]]
}

# Escape a name's brackets, so that a pattern matches it alone
proc exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Return the timer's pin of a database instance
proc sta_pin {inst pin_name} {
  foreach pin [get_pins -of_objects [get_cells [exact [plain_name [$inst getName]]]]] {
    if {[get_property $pin name] eq $pin_name} {
      return $pin
    }
  }
  error "flow: [plain_name [$inst getName]] has no pin $pin_name"
}

# Return the nets from a pin back through buffers to the first cell that is
# not one, where that cell is a block or has no input A
proc nets_into {pin} {
  set nets {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# Return the timer's pins of every SRAM's write port
proc sram_write_pins {} {
  set pins {}
  foreach sram $::srams {
    foreach name $::sram_write_pins {
      lappend pins {*}[get_pins [exact $sram]/$name]
    }
  }
  return $pins
}

# Repair hold. Where the level names sram_write_pins, whose hold rests on
# the write clocks' lead, their nets are kept out of it, because the repair
# also pads ends that already meet its margin.
proc repair_hold {margin} {
  if {![info exists ::sram_write_pins]} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set kept {}
  foreach pin [sram_write_pins] {
    foreach net [nets_into $pin] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      }
    }
  }
  puts "flow: [llength $kept] nets into the SRAMs' write pins kept out of hold repair"
  repair_timing -hold -hold_margin $margin
  foreach net $kept {
    $net setDoNotTouch 0
  }
}

# Return the worst hold slack, in ps, at each SRAM's write pins in a scene
proc write_hold {scene} {
  set slacks {}
  foreach sram $::srams {
    set pins {}
    foreach name $::sram_write_pins {
      lappend pins {*}[get_pins [exact $sram]/$name]
    }
    set worst ""
    foreach path_end [find_timing_paths -to $pins -path_delay min -scenes $scene \
                        -group_path_count [llength $pins] -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# Print each hold buffer on the SRAMs' write wires with its path, and
# return their count
proc report_write_hold_buffers {} {
  set count 0
  foreach pin [sram_write_pins] {
    set nets [nets_into $pin]
    set driver [[lindex $nets end] getFirstOutput]
    set source [expr {$driver eq "NULL" ? "none" : "[plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"}]
    foreach net $nets {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set cell [$output getInst]
      if {[string match hold* [$cell getName]]} {
        puts "flow: hold buffer [$cell getName] on $source -> [get_full_name $pin]"
        incr count
      }
    }
  }
  return $count
}
