# Hand-off views against the flow's timing

set check_name views
source [file dirname [info script]]/check_common.tcl

set corner [flow_env CHECK_CORNER]
set code [corner_code $corner]
set mode [flow_env CHECK_MODE]
set tolerance [flow_env CHECK_VIEWS_TOLERANCE 2.0]
set netlist [input_file CHECK_VIEW_NETLIST]
set spef [input_file CHECK_VIEW_SPEF]
set sdc [input_file CHECK_VIEW_SDC]
set reference [input_file CHECK_VIEW_REFERENCE]

# Check that the constraints stand alone
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
judge [expr {![regexp {(^|\n)\s*source\s} $sdc_text]}] "$mode $code constraints source no other file"
judge [expr {![regexp {reference_pin|at_mean_arrival|mean_clock_arrival} $sdc_text]}] \
  "$mode $code constraints give every port delay as a number"

# Check that the fast timing view was written with its corner alone: with
# the slow libraries loaded beside it, it takes their clock-to-output
proc clock_to_output {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*values\("(-?[0-9.]+)} $text]
  set values [lmap {match value} $values {set value}]
  if {[llength $values] == 0} {
    give_up "no clock-to-output arc in $file"
  }
  return [tcl::mathfunc::max {*}$values]
}

if {$corner eq "fast"} {
  set slow_lib [input_file CHECK_VIEW_LIB_SLOW]
  set fast_lib [input_file CHECK_VIEW_LIB_FAST]
  set slow [clock_to_output $slow_lib]
  set fast [clock_to_output $fast_lib]
  say [format "latest clock-to-output at the least load, SS view %.1f ps, FF view %.1f ps" $slow $fast]
  judge [expr {$fast < 0.8 * $slow}] [format "FF timing view below the SS one: clock-to-output %.1f ps against %.1f ps" \
    $fast $slow]
}

# Check that the top's timing view holds the lane input timing: setup and
# hold of every lane data bit against its own lane clock
if {$design ne $lane_module} {
  set lib [input_file CHECK_VIEW_LIB_[string toupper $corner]]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set bits 0
  set timed 0
  set starts [regexp -all -indices -inline {\n    pin\("} $text]
  lappend starts [list [string length $text] 0]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set body [string range $text [lindex $starts $i 0] [lindex $starts $i+1 0]]
    if {![regexp {^\s*pin\("lane_data(\d)\[} $body -> lane]} {
      continue
    }
    incr bits
    if {[regexp "related_pin : \"lane_clk$lane\";\\s*timing_type : setup_rising;" $body]
        && [regexp "related_pin : \"lane_clk$lane\";\\s*timing_type : hold_rising;" $body]} {
      incr timed
    }
  }
  judge [expr {$bits == 264 && $timed == $bits}] \
    "$code timing view: setup and hold against the lane clock on $timed of $bits lane data bits, 264 expected"
}

# Read the views of one corner: cells, SRAM and partition by their Liberty
say "reading the $code libraries and views"
must "reading the $code libraries" {read_views $corner}
say "reading $netlist"
must "reading $netlist" {read_verilog $netlist}
must "linking $design" {link_design $design}
say "reading $sdc"
must "reading $sdc" {with_output_to_variable remarks {read_sdc $sdc}}
say "reading $spef"
must "reading $spef" {read_spef $spef}
judge [expr {[info commands at_mean_arrival] eq ""}] "$mode $code constraints read without the sign-off command's procedures"

set missing [unannotated_nets]
judge [expr {[llength $missing] == 0}] "$mode $code parasitics on every loaded net ([llength $missing] without)"

# Read the reference: the final timing report for the flow's own
# constraints, else the figures that the view writer took on the layout
set expected {}
set channel [open $reference]
set lines [split [read $channel] \n]
close $channel
if {[string match *.tsv $reference]} {
  foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] group setup hold
    dict set expected $group [list $setup $hold]
  }
} else {
  set table 0
  foreach line $lines {
    if {[string match "Group *corner*" $line]} {
      set table 1
      continue
    }
    if {$table && [string trim $line] eq ""} {
      break
    }
    if {$table && [regexp {^(\S.*?)\s+(SS|FF|TT)\s+(\S+)\s+\S+\s+\S+\s+(\S+)\s+\S+\s+\S+$} $line -> group found setup hold] \
          && $found eq $code} {
      dict set expected $group [list $setup $hold]
    }
  }
}
if {[dict size $expected] == 0} {
  give_up "no $code figures in $reference"
}

proc worst_slack_of {group side} {
  set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return -
  }
  return [get_property [lindex $worst 0] slack]
}

proc show {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.1f $value]
}

# Compare each path group, setup and hold
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups {path delay} asynchronous {gated clock}
foreach group [dict keys $expected] {
  if {$group ni $groups} {
    lappend groups $group
  }
}
set rows [list [list Group Setup Reference Difference Hold Reference Difference]]
set timed 0
foreach group $groups {
  say "timing $group"
  set row [list $group]
  set reference_pair [expr {[dict exists $expected $group] ? [dict get $expected $group] : {- -}}]
  foreach side {max min} name {setup hold} wanted $reference_pair {
    set slack [worst_slack_of $group $side]
    if {$slack eq "-" && $wanted eq "-"} {
      lappend row - - -
      continue
    }
    incr timed
    if {$slack eq "-" || $wanted eq "-"} {
      lappend row [show $slack] [show $wanted] -
      judge 0 "$mode $code $group $name: [show $slack] ps from the views, [show $wanted] ps in the reference"
      continue
    }
    set difference [expr {$slack - $wanted}]
    lappend row [show $slack] [show $wanted] [format %+.1f $difference]
    judge [expr {abs($difference) <= $tolerance}] [format "%s %s %s %s: %.1f ps from the views, %.1f ps in the reference, %+.1f ps" \
      $mode $code $group $name $slack $wanted $difference]
  }
  lappend rows $row
}
if {$timed == 0} {
  give_up "no path was timed"
}

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
}

set table [format_table $rows]
show_table $table
set text "Views of $design, $mode mode at $code, against the flow\n"
append text "Netlist $netlist\nParasitics $spef\nConstraints $sdc\nReference $reference\n"
append text "Tolerance $tolerance ps\n\n"
append text $table
append text "\nThe timer on the constraints:\n[string trim $remarks]\n"
append text "\n$paths"
finish views_${mode}_$corner.rpt $text
