# Reset distribution report

set check_name reset
source [file dirname [info script]]/check_common.tcl

set corner [flow_env CHECK_CORNER]
set code [corner_code $corner]
set grade [need_grade]
set database [input_file CHECK_DB]
set spef [input_file CHECK_SPEF]
set sdc [input_file CHECK_SDC]

# Load the level at one corner
say "reading $database at $code, $grade grade"
must "reading the views" {
  read_layouts
  read_views $corner
}
must "reading $database" {read_db $database}
say "reading $spef"
must "reading $spef" {read_spef $spef}

# Read the constraints after the parasitics, as the final stage does, so
# that their port budgets count from the extracted clock trees
set clock_tree_built 1
say "reading $sdc"
must "reading $sdc" {with_output_to_variable remarks {read_sdc $sdc}}
set_propagated_clock [all_clocks]

set missing [unannotated_nets]
if {[llength $missing] > 0} {
  give_up "[llength $missing] loaded nets have no parasitics in $spef, such as [lindex $missing 0]"
}

# Time recovery and removal
say "timing recovery and removal"
set check_rows [list [list Check Endpoints "Worst slack ps" Startpoint Endpoint]]
foreach {check side} {recovery max removal min} {
  set ends {}
  foreach path_end [find_timing_paths -path_group asynchronous -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [plain_name [get_full_name [get_property $path_end endpoint]]] \
      [list [get_property $path_end slack] [plain_name [get_full_name [get_property $path_end startpoint]]]]
  }
  if {[dict size $ends] == 0} {
    give_up "no $check check was timed"
  }
  set worst [lindex [lsort -real -stride 2 -index {1 0} $ends] 0]
  lassign [dict get $ends $worst] slack start
  lappend check_rows [list $check [dict size $ends] [ps $slack] $start $worst]
}

# Sort a load into buffer, inverter or end
proc cell_kind {cell} {
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq ""} {
    return end
  }
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  return end
}

proc only_pin {cell direction} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    give_up "[plain_name [get_full_name $cell]] has [llength $pins] $direction pins, not one"
  }
  return $pins
}

proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

# Find the synchronizers: each u_bypass cell whose B2 input comes from
# its own stage2 flop through buffers and inverters
set synchronizers {}
foreach cell [get_cells -quiet *u_bypass] {
  set name [plain_name [get_full_name $cell]]
  if {![regexp {^(.*)/u_bypass$} $name -> prefix]} {
    continue
  }
  set select [get_pins -quiet -of_objects $cell -filter "name == B2"]
  if {[llength $select] != 1} {
    give_up "$name has no pin B2"
  }
  set source [driver_cell $select]
  set flop ""
  for {set step 0} {$source ne "" && $step < 8} {incr step} {
    if {[string match $prefix/stage2* [plain_name [get_full_name $source]]]} {
      set flop $source
      break
    }
    if {[cell_kind $source] eq "end"} {
      break
    }
    set source [driver_cell [only_pin $source input]]
  }
  if {$flop eq ""} {
    give_up "$name is not driven by $prefix/stage2"
  }
  set clock_pin [get_pins -quiet -of_objects $flop -filter "is_register_clock == 1"]
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  lappend synchronizers [list $prefix [only_pin $cell output] [join $clocks ,]]
  say "synchronizer $prefix on [join $clocks ,]"
}
if {[llength $synchronizers] == 0} {
  give_up "no reset synchronizer (a u_bypass cell driven by its stage2 flop) in $database"
}

# Registers that distribute a reset too, such as the partition's datapath
# reset. Their output is QN, so the release falls.
foreach pattern [expr {[info exists reset_registers] ? $reset_registers : {}}] {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    give_up "the reset root $pattern matches [llength $found] cells"
  }
  set clock_pin [get_pins -quiet -of_objects $found -filter "is_register_clock == 1"]
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  set name [regsub {\$.*$} [plain_name [get_full_name $found]] ""]
  lappend synchronizers [list $name [only_pin $found output] [join $clocks ,] 1]
  say "reset register $name on [join $clocks ,]"
}

# Late arrival of the release edge, which is a rise at the synchronizer's
# output and turns at each inverter
proc release_arrival {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "no $edge arrival at [plain_name [get_full_name $pin]]"
  }
  return $value
}

# Walk the tree through buffers and inverters; every other load is an end
proc walk_tree {root {start_inverted 0}} {
  set ends {}
  set cells {buffer 0 inverter 0}
  set deepest 0
  set queue [list [list $root 0 $start_inverted]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver stages inverted
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      give_up "[plain_name [get_full_name $driver]] drives no net"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends [list [get_name $port] port $stages [release_arrival $port $inverted]]
      set deepest [expr {max($deepest, $stages)}]
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set cell_name [plain_name [get_full_name $cell]]
      set kind [cell_kind $cell]
      if {$kind eq "end"} {
        set pin_name [get_property $pin name]
        lappend ends [list [plain_name [get_full_name $pin]] $pin_name $stages [release_arrival $pin $inverted]]
        set deepest [expr {max($deepest, $stages)}]
        continue
      }
      if {[dict exists $seen $cell_name]} {
        give_up "the tree meets $cell_name twice"
      }
      dict set seen $cell_name 1
      dict incr cells $kind
      lappend queue [list [only_pin $cell output] [expr {$stages + 1}] \
                       [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
    }
  }
  return [list $ends $cells $deepest]
}

# Sum up the arrivals of a set of ends
proc spread_row {label ends} {
  set sorted [lsort -real -index 3 $ends]
  set first [lindex $sorted 0 3]
  set last [lindex $sorted end 3]
  return [list $label [llength $ends] [ps $first] [ps $last] [ps [expr {$last - $first}]] [lindex $sorted end 0]]
}

# Trace the tree of each synchronizer
set tree_rows [list [list Synchronizer Clock "End pins" Buffers Inverters "Cells in series" "Output ps"]]
set arrival_rows [list [list Ends Pins "Min ps" "Max ps" "Spread ps" "Latest end"]]
foreach synchronizer $synchronizers {
  lassign $synchronizer prefix root clock inverted
  if {$inverted eq ""} {
    set inverted 0
  }
  say "tracing the tree of $prefix"
  lassign [walk_tree $root $inverted] ends cells deepest
  if {[llength $ends] == 0} {
    give_up "the output of $prefix reaches no end pin"
  }
  set start [release_arrival $root $inverted]
  lappend tree_rows [list $prefix $clock [llength $ends] [dict get $cells buffer] [dict get $cells inverter] \
    $deepest [ps $start]]
  set resets [lsearch -all -inline -regexp -index 1 $ends {^(RESETN|SETN)$}]
  lappend arrival_rows [spread_row "$prefix, all" $ends]
  if {[llength $resets] > 0} {
    lappend arrival_rows [spread_row "$prefix, RESETN/SETN" $resets]
  }
}

# Print and write the report
set sections [list \
  "Recovery and removal" [format_table $check_rows] \
  "Reset trees, buffers and inverters from the synchronizer's output to each end" [format_table $tree_rows] \
  "Late arrival of the release at the ends" [format_table $arrival_rows]]
set text "Reset distribution of $design at $code\n"
append text "Database $database\n"
append text "Parasitics $spef, [parasitics_source]\n"
append text "Constraints $sdc at the $grade grade, clocks propagated, with their derates\n"
if {[llength $hard_blocks] > 0} {
  append text "Partitions timed from their views ([join [dict keys $hard_blocks] {, }])\n"
}
append text "Arrivals count from the clock's source edge, late, at the rise of the synchronizer's\n"
append text "output and the fall after an odd number of inverters.\n"
foreach {title table} $sections {
  say "$title:"
  show_table $table
  append text "\n$title\n\n$table"
}
if {[string trim $remarks] ne ""} {
  append text "\nThe timer on the constraints:\n[string trim $remarks]\n"
}
write_report [run_name reset $corner].rpt $text
say "report in [file tail $build_dir]/reports/[run_name reset $corner].rpt"
