# Detect-only ECO of the routed top

source [file dirname [info script]]/../flow/lib/common.tcl
source $flow_dir/lib/reports.tcl

set clock_tree_built 1
set start [file normalize [flow_env ECO_START]]
set start_spef [file rootname $start].spef

# Open the routed release 1.0 top at both corners
read_layouts
define_corners {*}$corners
foreach corner $corners {
  read_views $corner $corner
}
read_db $start
read_constraints
set_layers
dont_use_cells
read_spef $start_spef
report_worst_slack -max
report_worst_slack -min

# Note each cell's master, to find the new and resized cells later
set start_masters [dict create]
foreach inst [[block] getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Find a net by one of its pins, and check the cell on that pin
proc pin_net {pin master} {
  set cell [get_cells -of_objects [get_pins $pin]]
  set found [get_property [get_lib_cells -of_objects $cell] name]
  if {![string match $master $found]} {
    error "eco: $pin is on a $found, not a $master"
  }
  set net [get_nets -of_objects [get_pins $pin]]
  if {$net eq ""} {
    error "eco: $pin is on no net"
  }
  return [get_full_name $net]
}

# Find the cell that drives a pin's net
proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach candidate [get_pins -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $candidate]]
    }
  }
  error "eco: nothing drives the net of $pin"
}

# Check that a net has exactly the given number of loads, and return them
proc net_loads {net count} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  if {[llength $loads] != $count} {
    error "eco: $net has [llength $loads] loads, not $count"
  }
  return $loads
}

# Start the incremental route before anything changes
global_route -start_incremental
set added {}
set touched {}

# Find what the new register shares with its neighbours
set neighbour {u_regs/read_low[4]$_SDFFE_PP0P_}
set register_clock [pin_net $neighbour/CLK SDFHx1*]
set register_enable [pin_net $neighbour/SE SDFHx1*]
set chain_in [pin_net $neighbour/SI SDFHx1*]

set lane_gate [driver_of {u_regs/lane_enable[0]$_SDFFE_PP0P_/D}]
set reset_term [pin_net $lane_gate/A1 AO33*]
set keep_enable [pin_net $lane_gate/A2 AO33*]
set write_enable [pin_net $lane_gate/B2 AO33*]
if {[pin_net $lane_gate/B1 AO33*] ne $reset_term} {
  error "eco: $lane_gate takes two reset terms"
}

set data_invert [lindex [net_loads [pin_net {u_regs/write_data[4]$_SDFFE_PP0P_/QN} SDFHx1*] 2] 0]
set write_data [pin_net [file dirname $data_invert]/Y INVx*]

set read_gate [driver_of $neighbour/D]
set read_value [pin_net $read_gate/B2 AO32*]
set read_select {u_regs/_0072_}
pin_net [lindex [get_full_name [get_pins -of_objects [get_nets $read_select] -filter "direction == output"]] 0] AND4*
lappend touched $register_clock $register_enable $chain_in $reset_term $keep_enable $write_enable \
  $write_data $read_value $read_select
puts "eco: register beside $neighbour, next state from $lane_gate, read-back into $read_gate"

# Make the register, joined to the cfg_clk chain ahead of its neighbour
set register {u_regs/fec_detect$_SDFFE_PP0P_}
make_instance $register SDFHx1_ASAP7_75t_R
make_net u_regs/fec_detect_n
make_net fec_detect
make_net u_regs/fec_detect_d
connect_pin $register_clock $register/CLK
connect_pin $register_enable $register/SE
connect_pin $chain_in $register/SI
connect_pin u_regs/fec_detect_d $register/D
connect_pin u_regs/fec_detect_n $register/QN
disconnect_pin $chain_in $neighbour/SI
connect_pin u_regs/fec_detect_n $neighbour/SI
lappend added $register
lappend touched u_regs/fec_detect_n fec_detect u_regs/fec_detect_d
set made_nets {u_regs/fec_detect_n fec_detect u_regs/fec_detect_d}

make_instance u_regs/fec_detect_value INVx1_ASAP7_75t_R
connect_pin u_regs/fec_detect_n u_regs/fec_detect_value/A
connect_pin fec_detect u_regs/fec_detect_value/Y
lappend added u_regs/fec_detect_value

# Write the bit as the LANE_EN bits are written, from write data bit 4
make_instance u_regs/fec_detect_next AO33x2_ASAP7_75t_R
connect_pin $reset_term u_regs/fec_detect_next/A1
connect_pin $keep_enable u_regs/fec_detect_next/A2
connect_pin fec_detect u_regs/fec_detect_next/A3
connect_pin $reset_term u_regs/fec_detect_next/B1
connect_pin $write_enable u_regs/fec_detect_next/B2
connect_pin $write_data u_regs/fec_detect_next/B3
connect_pin u_regs/fec_detect_d u_regs/fec_detect_next/Y
lappend added u_regs/fec_detect_next

# Add the bit to the CTRL read value of rdata bit 4
make_instance u_regs/fec_detect_read AND2x2_ASAP7_75t_R
make_instance u_regs/fec_detect_read_value OR2x2_ASAP7_75t_R
make_net u_regs/fec_detect_read_term
make_net u_regs/read_value_4
connect_pin $read_select u_regs/fec_detect_read/A
connect_pin fec_detect u_regs/fec_detect_read/B
connect_pin u_regs/fec_detect_read_term u_regs/fec_detect_read/Y
disconnect_pin $read_value $read_gate/B2
connect_pin $read_value u_regs/fec_detect_read_value/A
connect_pin u_regs/fec_detect_read_term u_regs/fec_detect_read_value/B
connect_pin u_regs/read_value_4 u_regs/fec_detect_read_value/Y
connect_pin u_regs/read_value_4 $read_gate/B2
lappend added u_regs/fec_detect_read u_regs/fec_detect_read_value
lappend touched u_regs/fec_detect_read_term u_regs/read_value_4
lappend made_nets u_regs/fec_detect_read_term u_regs/read_value_4

# Gate each read side's synchronized record flags with the bit. The flag
# registers hold QN, so the gate is an OR that forces the inverted flag to 1.
foreach side {0 1 2 3} {
  foreach half {0 1} {
    set flag_net [pin_net "u_read$side/u_record_sync/stage2\[$half\]\$_DFF_PN0_/QN" DFFASRHQN*]
    set flag_load [lindex [net_loads $flag_net 1] 0]
    set gate u_read$side/fec_detect_record$half
    set gated u_read$side/record_flag${half}_n
    make_instance $gate OR2x2_ASAP7_75t_R
    make_net $gated
    disconnect_pin $flag_net $flag_load
    connect_pin $flag_net $gate/A
    connect_pin fec_detect $gate/B
    connect_pin $gated $gate/Y
    connect_pin $gated $flag_load
    lappend added $gate
    lappend touched $flag_net $gated
    lappend made_nets $gated
  }
}
puts "eco: [llength $added] cells made"

# Place each new cell beside the pins it takes, as the plan gives them
set anchors [dict create \
  $register                    {100.5 68.9} \
  u_regs/fec_detect_value      {100.5 68.9} \
  u_regs/fec_detect_next       {159.1 66.7} \
  u_regs/fec_detect_read       {101.0 68.6} \
  u_regs/fec_detect_read_value {101.0 68.6}]
foreach side {0 1 2 3} location {{38.6 43.2} {75.0 36.2} {121.5 34.0} {158.0 40.8}} {
  dict set anchors u_read$side/fec_detect_record0 $location
  dict set anchors u_read$side/fec_detect_record1 $location
}
dict for {name location} $anchors {
  place_inst -name $name -location $location -status PLACED
}

# Buffer the new nets for slew and load, with every other net held
# against repair
estimate_parasitics -placement
set held {}
foreach net [[block] getNets] {
  if {![$net isDoNotTouch] && [lsearch -exact $made_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
foreach net $held {
  $net setDoNotTouch 0
}

# Sort the cells into new, resized and unchanged
set fresh {}
set resized {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend fresh $inst
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "eco: [llength $fresh] cells new, [llength $resized] resized"

# Place a cell on the run of fill cells nearest its anchor, taking out only
# the fill under it. Returns the number of fill cells taken out.
proc place_in_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set site [[lindex [[block] getRows] 0] getSpacing]
  set anchor_x [dbu $x]
  set anchor_y [dbu $y]
  set rows [dict create]
  foreach other [[block] getInsts] {
    set master [[$other getMaster] getName]
    if {![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
      continue
    }
    set box [$other getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $other]
  }
  set best {}
  set best_cost {}
  dict for {row_y cells} $rows {
    set runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 other
      if {[llength $run] > 0 && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $other]]
      } else {
        if {[llength $run] > 0} {
          lappend runs $run
        }
        set run [list $x0 $x1 [list $other]]
      }
    }
    lappend runs $run
    foreach run $runs {
      lassign $run x0 x1 members
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {$anchor_x - $width / 2}]
      set left [expr {max($x0, min($x1 - $width, $left))}]
      set left [expr {$x0 + (($left - $x0) / $site) * $site}]
      set cost [expr {abs($left + $width / 2 - $anchor_x) + abs($row_y - $anchor_y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $left $members]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no fill wide enough for [$inst getName]"
  }
  lassign $best row_y left members
  set orient R0
  set taken 0
  foreach other $members {
    set box [$other getBBox]
    if {[$box xMax] > $left && [$box xMin] < $left + $width} {
      set orient [$other getOrient]
      odb::dbInst_destroy $other
      incr taken
    }
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $taken
}

# Put every new and resized cell on fill beside its place
set cleared 0
foreach inst [concat $fresh $resized] {
  set name [$inst getName]
  if {[dict exists $anchors $name]} {
    lassign [dict get $anchors $name] x y
  } else {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [$box yMin]]
  }
  incr cleared [place_in_fill $inst $x $y]
  set box [$inst getBBox]
  puts [format "eco: %s at (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]]]
}
puts "eco: $cleared fill cells taken out"

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $fresh $inst] < 0 && [lsearch -exact $resized $inst] < 0 && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect

# Route the nets whose pins changed, from their ends again
foreach inst [concat $fresh $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $touched [$net getName]] < 0 && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

set channel [open $report_dir/7_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]

# Write the layout before extraction, which drops the router's patches
save_stage 7_eco
write_def $build_dir/7_eco.def
write_verilog -remove_cells $physical_cells $build_dir/7_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
read_constraints
stage_report 7_eco extraction [dict create added [llength $fresh] resized [llength $resized] \
  fill_out $cleared rerouted $rerouted drc $violations antennas $antennas]
