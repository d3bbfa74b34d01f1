# Clock tree stage

source [file dirname [info script]]/common.tcl
source $flow_dir/lib/reports.tcl

# Place a new cell of a master near a point, for the legalizer to settle
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "flow: could not create $name of $master"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# Remove the tree's buffers that drive nothing, repeatedly, since a
# removed leaf can leave its parent idle
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[block] getInsts] {
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# Give a clock port that drives registers with no buffer between a buffer
# of its own, since the tree builder can leave a clock of a few registers
# without a tree
proc buffer_bare_clock_ports {} {
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      if {![get_property $port is_port]} {
        continue
      }
      set net [[[block] findBTerm [get_name $port]] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set bare 0
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin is_register_clock]} {
          incr bare
        }
      }
      if {$bare > 0} {
        set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers end] -net [$net getName] \
                      -buffer_name [get_name $port]_tree -net_name [get_name $port]_tree]
        puts "flow: [get_name $port] drove $bare registers bare, now through [get_full_name $buffer]"
      }
    }
  }
}

open_stage 3_place $corners
read_constraints
set_layers
dont_use_cells
estimate_parasitics -placement

# Build the trees, with the level's own branches
source [level_file clock.tcl]
buffer_bare_clock_ports

# Read the constraints again, so that the port budgets count from the
# tree's mean arrival
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Stop where the write clocks' lead alone leaves an SRAM too little write
# hold at FF, since repair keeps off the write wires
if {[info exists write_hold_floor]} {
  foreach sram $srams slack [write_hold fast] {
    puts [format "flow: %s write hold at FF by the lead alone %+.1f ps" $sram $slack]
    if {$slack < $write_hold_floor} {
      error [format "flow: %s write hold %+.1f ps at FF is under the %.1f ps floor" $sram $slack $write_hold_floor]
    }
  }
}

# Repair at every corner, setup first
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report 4_cts placement
save_stage 4_cts
