# Hand-off views

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
set view [flow_env FLOW_VIEW]
set source [flow_env FLOW_HANDOFF 6_final]
set view_dir [expr {$level eq $design ? "$build_dir/views" : "$build_dir/layout_views"}]
file mkdir $view_dir

# Find the extent of the metal on some layers, in microns: wires, grid and cells
proc metal_extent {layers} {
  set extent {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set boxes {}
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          set touched [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set touched [list [[$shape getTechLayer] getName]]
        }
        foreach layer $touched {
          if {$layer in $layers} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            break
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[[$box getTechLayer] getName] in $layers} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Write the abstract, netlist and parasitics. The kit has one set of
# extraction rules, so the parasitics are the same at every corner.
if {$view eq "abstract"} {
  open_stage $source
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # Bring the obstruction on the rail layers in to the metal that is there.
  # The top's rails along the rows beside the block lie half on its edge,
  # where the block has no metal, and would touch an obstruction of the
  # whole die.
  set extent [metal_extent $rail_layers]
  set channel [open $view_dir/$design.lef]
  set text [read $channel]
  close $channel
  foreach layer $rail_layers {
    set pattern [format {(\n\s*LAYER %s ;\n\s*RECT)\s+[^;]*;} $layer]
    set replacement "\\1  [format {%.4f %.4f %.4f %.4f} {*}$extent] ;"
    if {![regsub $pattern $text $replacement text]} {
      error "flow: no $layer obstruction in the abstract"
    }
  }
  set channel [open $view_dir/$design.lef w]
  puts -nonewline $channel $text
  close $channel
  puts [format "flow: %s obstruction %.3f %.3f %.3f %.3f" $rail_layers {*}$extent]
  write_verilog -remove_cells $physical_cells $view_dir/$design.v
  foreach corner {slow fast typical} {
    file copy -force $build_dir/$source.spef $view_dir/${design}_$corner.spef
  }
  puts "flow: wrote views/$design.lef, $design.v and the parasitics"
  exit
}

# Write the constraints of one mode at one corner with every port delay
# as a number, so that they read without the sign-off command's files
if {$view eq "sdc"} {
  source $flow_dir/lib/sdc_view.tcl
  exit
}

# Write the timing view, one corner a session, because with several loaded
# every view gets the slow clock-to-output. Leave the SDC's driving cells
# out, since the writer would count the clock port's driver into each arc.
# The copy finds the grade's file where the original does.
set flow_sdc [file normalize [flow_env FLOW_SDC]]
set channel [open $flow_sdc]
set lines [split [read $channel] \n]
close $channel
set sdc $build_dir/views_$view.sdc
set channel [open $sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $channel [string map [list {[info script]} "{$flow_sdc}"] $line]
  }
}
close $channel

open_stage $source $view
set timing_views 1
read_constraints $sdc
read_spef $build_dir/$source.spef
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
puts "flow: wrote views/${design}_$view.lib from [file tail $flow_sdc] at the [flow_env JRX_GRADE] grade"
