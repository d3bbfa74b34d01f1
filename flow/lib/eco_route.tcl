# Metal-only change

source [file dirname [info script]]/common.tcl

set step     [flow_env FLOW_ECO_STEP route]
set base_def [file normalize [flow_env FLOW_ECO_BASE $build_dir/6_final.def]]
set name     [flow_env FLOW_ECO_NAME 7_metal]
set work_dir $build_dir/$name
set out_def  $build_dir/$name.def
set net_list $build_dir/${name}_nets.txt
set record   $work_dir/connections.txt
file mkdir $work_dir

# Split a DEF into the text ahead of NETS, the entries of NETS by name in
# their order, and the text from END NETS on
proc read_def_text {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines {^NETS \d+ ;$}]
  set end [lsearch -exact $lines {END NETS}]
  if {$start < 0 || $end < $start} {
    error "eco_route: no NETS section in $path"
  }
  set names {}
  set entries {}
  set entry ""
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      if {[dict exists $entries $net]} {
        error "eco_route: $path lists net $net twice"
      }
      lappend names $net
      set entry $net
    } elseif {$entry eq ""} {
      error "eco_route: $path: unparsed line in NETS: $line"
    }
    dict append entries $entry $line\n
  }
  return [dict create \
    head [join [lrange $lines 0 [expr {$start - 1}]] \n] \
    names $names entries $entries \
    tail [join [lrange $lines $end end] \n]]
}

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "eco_route: no $name section"
  }
  return [string range $text $start [expr {$end + [string length "\nEND $name"]}]]
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc violation_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Pins of each net, as sorted lists of instance and pin names
proc connections {} {
  set result {}
  foreach net [[block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN [$bterm getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# Edits by name, for the change's script. A name may be given with or
# without the backslashes that the database keeps in flattened names.
proc find_pin {inst pin} {
  set found [[block] findInst $inst]
  if {$found eq "NULL"} {
    set found [[block] findInst [regsub -all {([/\[\]])} [plain_name $inst] {\\\1}]]
  }
  if {$found eq "NULL"} {
    error "eco_route: no cell $inst"
  }
  set iterm [$found findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_route: no pin $pin on $inst"
  }
  return $iterm
}

proc eco_connect {inst pin net} {
  set iterm [find_pin $inst $pin]
  set target [[block] findNet $net]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create [block] $net]
    puts "eco_route: created net $net"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
}

proc eco_disconnect {inst pin} {
  [find_pin $inst $pin] disconnect
}

# Shapes of the held nets' special wire, net by net
proc held_shapes {nets} {
  set result {}
  foreach net $nets {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend result [lsort $boxes]
  }
  return $result
}

# Wire rectangles of a net, each as layer and corners
proc wire_rects {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set rects {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

read_layouts

if {$step eq "route"} {
  set edits [file normalize [flow_env FLOW_ECO_EDITS]]
  set started [clock milliseconds]
  foreach kind {odb v spef} {
    file delete -force $build_dir/$name.$kind
  }

  # Read the base from the DEF that the patched DEF is spliced from
  read_def $base_def
  set before [connections]
  set instances [llength [[block] getInsts]]

  # Apply the change's edits
  puts "eco_route: applying $edits"
  source $edits
  set after [connections]
  if {[llength [[block] getInsts]] != $instances} {
    error "eco_route: the edits added or removed cells"
  }

  # Find the changed nets: new nets, removed ones and those whose pins differ
  set changed {}
  set removed {}
  dict for {net pins} $after {
    if {![dict exists $before $net] || [dict get $before $net] ne $pins} {
      lappend changed $net
    }
  }
  dict for {net pins} $before {
    if {![dict exists $after $net]} {
      lappend removed $net
    }
  }
  if {[llength $changed] + [llength $removed] == 0} {
    error "eco_route: the edits change no net"
  }
  foreach net [concat $changed $removed] {
    set old [expr {[dict exists $before $net] ? [dict get $before $net] : {}}]
    set new [expr {[dict exists $after $net] ? [dict get $after $net] : {}}]
    if {[lsearch -all -inline -glob $old {PIN *}] ne [lsearch -all -inline -glob $new {PIN *}]} {
      error "eco_route: the edits move a port on net $net"
    }
  }
  set is_changed {}
  foreach net $changed {
    dict set is_changed $net 1
    if {[[[block] findNet $net] isSpecial]} {
      error "eco_route: the edits change the special net $net"
    }
  }
  puts "eco_route: [llength $changed] nets changed, [llength $removed] removed: [concat $changed $removed]"

  # Destroy the changed nets' wires
  foreach net $changed {
    set wire [[[block] findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Hold every other net. The router may move ordinary wire to make way,
  # fixed or not, but keeps special wire, so each held wire becomes special
  # wire of the same shapes and vias.
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set lowest [[[ord::get_db_tech] findLayer $min_layer] getRoutingLevel]
  set held {}
  set held_boxes 0
  set blockages {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $is_changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    $net setSpecial
    lappend held $net
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      incr held_boxes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
        continue
      }
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE

      # Special wire asks only the layer's own spacing, so a blockage in
      # this copy adds the rest of a clock rule's spacing. It stays off the
      # pin layer, where it would close the neighbouring pins.
      if {$rule eq "NULL" || [$layer getRoutingLevel] < $lowest} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$extra > 0} {
        lappend blockages [odb::dbObstruction_create [block] $layer \
          [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
          [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
      }
    }
    odb::dbWire_destroy $wire
  }
  puts "eco_route: [llength $held] nets held as special wire, $held_boxes shapes,\
    [llength $blockages] blockages for clock rules"
  set held_before [held_shapes $held]

  # Route the changed nets alone, on the level's layers
  set_layers
  global_route -congestion_report_file $report_dir/${name}_congestion.rpt
  detailed_route -output_drc $report_dir/${name}_drc.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # Count the router's violations. Those against a blockage are left out,
  # because held wire of other nets may lie inside one.
  set channel [open $report_dir/${name}_drc.rpt]
  set text [read $channel]
  close $channel
  set violations 0
  set blocked 0
  foreach {all sources} [regexp -all -inline -line {^\s*violation type:.*\n\s*srcs:(.*)$} $text] {
    if {[string match *obstruction* $sources]} {
      incr blocked
    } else {
      incr violations
    }
  }
  if {$violations + $blocked != [violation_count $report_dir/${name}_drc.rpt]} {
    error "eco_route: unparsed violations in reports/${name}_drc.rpt"
  }
  puts "eco_route: the router leaves $violations violations ($blocked more against the blockages, not counted)"
  if {$violations > 0} {
    error "eco_route: $violations router violations, see reports/${name}_drc.rpt"
  }
  if {[held_shapes $held] ne $held_before} {
    error "eco_route: the router moved held wire"
  }
  foreach net $changed {
    set net [[block] findNet $net]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "eco_route: net [$net getName] is not routed"
    }
  }

  # Take the changed nets' entries from a copy of the routed design, which
  # must have the base's cells and no via of its own
  set scratch $work_dir/routed.def
  write_def $scratch
  set routed [read_def_text $scratch]
  set base [read_def_text $base_def]
  if {[section [dict get $routed head] COMPONENTS] ne [section [dict get $base head] COMPONENTS]} {
    error "eco_route: the cells differ from the base's after the route"
  }
  if {[section [dict get $routed head] VIAS] ne [section [dict get $base head] VIAS]} {
    error "eco_route: the route added vias that the base does not define"
  }

  # Splice them into the base's text, new nets at the end
  set names {}
  set text ""
  foreach net [dict get $base names] {
    if {$net in $removed} {
      continue
    }
    lappend names $net
    if {[dict exists $is_changed $net]} {
      append text [dict get $routed entries $net]
    } else {
      append text [dict get $base entries $net]
    }
  }
  foreach net $changed {
    if {![dict exists $base entries $net]} {
      lappend names $net
      append text [dict get $routed entries $net]
    }
  }
  write_text $out_def "[dict get $base head]\nNETS [llength $names] ;\n$text[dict get $base tail]"

  # List the changed nets, and the pins of every net for the check
  write_text $net_list "[join [concat $changed $removed] \n]\n"
  set lines {}
  dict for {net pins} $after {
    lappend lines [list $net $pins]
  }
  write_text $record "[join $lines \n]\n"
  puts [format "eco_route: wrote %s.def with %d nets routed again in %.1f s" $name [llength $changed] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  exit
}

if {$step ne "check"} {
  error "eco_route: unknown step $step"
}

# Compare the patched DEF with the base: the same text but for the changed
# nets' entries and the NETS count
set changed [read_lines $net_list]
set base [read_def_text $base_def]
set patched [read_def_text $out_def]
set faults {}
if {[section [dict get $patched head] COMPONENTS] ne [section [dict get $base head] COMPONENTS]} {
  lappend faults "COMPONENTS differs from the base"
}
if {[dict get $patched head] ne [dict get $base head]} {
  lappend faults "the text ahead of NETS differs from the base"
}
if {[dict get $patched tail] ne [dict get $base tail]} {
  lappend faults "the text from END NETS on differs from the base"
}
set differing 0
foreach net [dict get $base names] {
  if {$net in $changed} {
    continue
  }
  if {![dict exists $patched entries $net]} {
    lappend faults "net $net is missing"
    incr differing
  } elseif {[dict get $patched entries $net] ne [dict get $base entries $net]} {
    lappend faults "net $net differs from the base"
    incr differing
  }
}
foreach net [dict get $patched names] {
  if {![dict exists $base entries $net] && $net ni $changed} {
    lappend faults "net $net is new but not listed as changed"
  }
}
puts "eco_route: [llength [dict get $base names]] nets in the base, [llength [dict get $patched names]]\
  in the patched DEF, [llength $changed] listed as changed, $differing others differ"

# Read the patched DEF back: every net with the pins that the edits left
# it, and every changed net of two pins or more routed
read_views slow
read_def $out_def
set wanted {}
foreach line [read_lines $record] {
  dict set wanted [lindex $line 0] [lindex $line 1]
}
set found [connections]
dict for {net pins} $wanted {
  if {![dict exists $found $net]} {
    lappend faults "net $net is not in the patched DEF"
  } elseif {[dict get $found $net] ne $pins} {
    lappend faults "net $net has other pins than the edits left it"
  }
}
if {[dict size $found] != [dict size $wanted]} {
  lappend faults "[dict size $found] nets read back, [dict size $wanted] after the edits"
}
foreach net $changed {
  set net [[block] findNet $net]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend faults "net [$net getName] has no wire"
  }
}

# Check the whole layout against the rules
drt::check_drc -output_file $report_dir/${name}_check_drc.rpt
set rule_faults [violation_count $report_dir/${name}_check_drc.rpt]
puts "eco_route: $rule_faults rule violations in the patched layout"
if {$rule_faults > 0} {
  lappend faults "$rule_faults rule violations, see reports/${name}_check_drc.rpt"
}

# Report new wire closer to a clock wire than the clock rule's spacing.
# The base has such places where wires enter pins, so this is not judged.
set bin [dbu 2.0]
set clock_wire {}
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $changed} {
    continue
  }
  foreach rect [wire_rects $net] {
    lassign $rect layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set spacing [$layer_rule getSpacing]
    for {set column [expr {($x0 - $spacing) / $bin}]} {$column <= ($x1 + $spacing) / $bin} {incr column} {
      for {set row [expr {($y0 - $spacing) / $bin}]} {$row <= ($y1 + $spacing) / $bin} {incr row} {
        dict lappend clock_wire [$layer getName],$column,$row [list $x0 $y0 $x1 $y1 $spacing]
      }
    }
  }
}
set close 0
foreach net $changed {
  set net [[block] findNet $net]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach rect [wire_rects $net] {
    lassign $rect layer x0 y0 x1 y1
    set near 0
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
        set key [$layer getName],$column,$row
        if {![dict exists $clock_wire $key]} {
          continue
        }
        foreach other [dict get $clock_wire $key] {
          lassign $other a0 b0 a1 b1 spacing
          set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
          set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
          if {hypot($dx, $dy) < $spacing} {
            set near 1
          }
        }
      }
    }
    incr close $near
  }
}
puts "eco_route: $close wire shapes of the changed nets lie closer to a clock wire than its rule's spacing"

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "eco_route: $fault"
  }
  error "eco_route: the patched DEF fails [llength $faults] checks"
}

# Write the database, netlist and parasitics for the views and timing
write_db $build_dir/$name.odb
write_verilog -remove_cells $physical_cells $build_dir/$name.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$name.spef
puts "eco_route: patched DEF checked, wrote $name.odb, .v and .spef"
