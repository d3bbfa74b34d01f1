# Shared procedures of the own checks

source [file dirname [info script]]/../flow/lib/common.tcl

set corner_codes {slow SS fast FF typical TT}
set check_misses 0
set check_lines {}

proc say {text} {
  puts "$::check_name: $text"
  flush stdout
}

# A check that cannot run stops here with exit 2, never with a pass
proc give_up {text} {
  puts "$::check_name: cannot run: $text"
  exit 2
}

# Run a reading step; a file that the tool refuses stops the check
proc must {what body} {
  if {[catch {uplevel 1 $body} message]} {
    give_up "$what failed ($message)"
  }
}

proc input_file {variable} {
  set path [flow_env $variable]
  if {![file isfile $path] || [file size $path] == 0} {
    give_up "$variable names a missing or empty file ($path)"
  }
  return $path
}

# Speed grade of the run, which the reports of a check that reads it carry
# in their names. A run whose constraints do not read the grade (scan
# shift) is given none.
proc check_grade {} {
  if {![info exists ::env(CHECK_GRADE)] || $::env(CHECK_GRADE) eq ""} {
    return ""
  }
  set grade $::env(CHECK_GRADE)
  if {![info exists ::env(JRX_GRADE)] || $::env(JRX_GRADE) ne $grade} {
    give_up "CHECK_GRADE is $grade, but the constraints read JRX_GRADE [expr {[info exists ::env(JRX_GRADE)] ? $::env(JRX_GRADE) : {unset}}]"
  }
  return $grade
}

proc need_grade {} {
  set grade [check_grade]
  if {$grade eq ""} {
    give_up "CHECK_GRADE names no speed grade"
  }
  return $grade
}

# Report name of a run, such as capture_base_slow
proc run_name {stem corner} {
  set grade [check_grade]
  if {$grade eq ""} {
    return ${stem}_$corner
  }
  return ${stem}_${grade}_$corner
}

proc corner_code {corner} {
  if {![dict exists $::corner_codes $corner]} {
    give_up "unknown corner $corner"
  }
  return [dict get $::corner_codes $corner]
}

# Count a miss and keep a line of the verdict
proc judge {ok text} {
  if {$ok} {
    lappend ::check_lines "ok    $text"
  } else {
    lappend ::check_lines "MISS  $text"
    incr ::check_misses
  }
}

# Columns padded to their widest cell, first column left, others right
proc format_table {rows} {
  set widths {}
  foreach row $rows {
    for {set i 0} {$i < [llength $row]} {incr i} {
      set width [string length [lindex $row $i]]
      if {$i >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $i]} {
        lset widths $i $width
      }
    }
  }
  set text ""
  foreach row $rows {
    set line ""
    for {set i 0} {$i < [llength $row]} {incr i} {
      set width [lindex $widths $i]
      if {$i == 0} {
        append line [format "%-*s" $width [lindex $row $i]]
      } else {
        append line [format "  %*s" $width [lindex $row $i]]
      }
    }
    append text "[string trimright $line]\n"
  }
  return $text
}

proc show_table {table} {
  foreach line [split [string trimright $table \n] \n] {
    say "  $line"
  }
}

proc ps {value} {
  return [format "%.1f" $value]
}

# Write the report with the verdict lines, print the verdict and exit 1 on
# any miss
proc finish {file text} {
  if {[llength $::check_lines] == 0} {
    give_up "nothing was judged"
  }
  append text "\n[join $::check_lines \n]\n"
  if {$::check_misses > 0} {
    set verdict "FAIL, $::check_misses missed"
  } else {
    set verdict "PASS"
  }
  append text "\n$::check_name: $verdict\n"
  set channel [open $::report_dir/$file w]
  puts -nonewline $channel $text
  close $channel
  foreach line $::check_lines {
    if {[string match MISS* $line]} {
      say $line
    }
  }
  say "report in [file tail $::build_dir]/reports/$file"
  say $verdict
  exit [expr {$::check_misses > 0}]
}

# Netlists and parasitics of one corner. The partition is read alone;
# the top is linked with the partition's netlist inside each instance,
# and each instance takes the partition's SPEF.
proc load_level {level corner} {
  set lane_netlist [input_file CHECK_LANE_NETLIST]
  say "reading the [corner_code $corner] libraries"
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $::sram_lib
  say "reading $lane_netlist"
  must "reading $lane_netlist" {read_verilog $lane_netlist}
  if {$level ne $::lane_module} {
    set top_netlist [input_file CHECK_TOP_NETLIST]
    say "reading $top_netlist"
    must "reading $top_netlist" {read_verilog $top_netlist}
  }
  link_level $level
}

# Link and read the parasitics; linking again drops the constraints
proc link_level {level} {
  set lane_spef [input_file CHECK_LANE_SPEF]
  must "linking $level" {link_design $level}
  if {$level eq $::lane_module} {
    say "reading $lane_spef"
    must "reading $lane_spef" {read_spef $lane_spef}
    return
  }
  set top_spef [input_file CHECK_TOP_SPEF]
  set lanes [get_cells -quiet * -filter "ref_name == $::lane_module"]
  if {[llength $lanes] == 0} {
    give_up "the top's netlist holds no instance of $::lane_module"
  }
  say "reading $top_spef"
  must "reading $top_spef" {read_spef $top_spef}
  foreach lane $lanes {
    say "reading $lane_spef for [get_full_name $lane]"
    must "reading $lane_spef" {read_spef -path [get_full_name $lane] $lane_spef}
  }
}

proc parasitics_source {} {
  return [flow_env CHECK_PARASITICS "from the SPEF files given"]
}

# Loaded nets without parasitics, constants and unloaded outputs aside
proc unannotated_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet [exact $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [exact $name]]
    }
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    with_output_to_variable value {report_constant $pin}
    if {[regexp -line {^\S+ ([01])(\s|$)} $value]} {
      continue
    }
    lappend missing $name
  }
  return $missing
}

proc exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Arrival of a clock's rising source edge at a pin, early and late,
# whichever way the tree turns it; empty where the clock does not reach
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  if {$rise_early ne "---"} {
    return [list $rise_early $rise_late]
  }
  if {$fall_early ne "---"} {
    return [list $fall_early $fall_late]
  }
  return {}
}

proc mean_arrival {pin clock} {
  set times [clock_arrival $pin $clock]
  if {$times eq ""} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Clock sinks of one clock: register clock pins and the SRAMs' clock pins,
# clock gates left out since they belong to the tree
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {[string match ICG* $cell] || $cell eq $::sram_name} {
      continue
    }
    lappend sinks $pin
  }
  foreach sram [get_cells -quiet -hierarchical * -filter "ref_name == $::sram_name"] {
    foreach pin [get_pins -quiet -of_objects $sram -filter "is_clock == 1"] {
      foreach found [get_property $pin clocks] {
        if {[get_name $found] eq $clock} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

# Largest number of clock pins on one net of a clock's sinks. A built tree
# ends in leaves of a few dozen pins; a clock whose sinks hang on one net
# of hundreds has no tree.
set leaf_limit 64

proc largest_leaf {sinks} {
  set largest 0
  set seen {}
  foreach pin $sinks {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$count > $largest} {
      set largest $count
    }
  }
  return $largest
}

proc has_tree {clock} {
  return [expr {[largest_leaf [clock_sinks $clock]] <= $::leaf_limit}]
}
