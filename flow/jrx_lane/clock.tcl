# Lane partition clock tree

# Build the tree over every register
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Take the capture flops off the tree, whose leaves for them go idle
set capture {}
foreach inst [[block] getInsts] {
  if {[name_matches [$inst getName] $capture_flops]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    lassign [$inst getLocation] x y
    lappend capture [list $inst [um $x] [um $y]]
  }
}
puts "flow: [llength $capture] capture flops off the tree, [remove_idle_buffers] idle tree buffers removed"

# Hang them on a branch of their own from the pin: one stage at the pin,
# then leaves along the pin's edge of the core (south unless capture_edge
# says west), each for a share of the flops
set clock_bterm [[block] findBTerm $capture_clock]
set port_net [$clock_bterm getNet]
lassign [$clock_bterm getFirstPinLocation] found pin_x pin_y
set core [[block] getCoreArea]
if {[info exists capture_edge] && $capture_edge eq "west"} {
  set along 2
  set branch_x [um [$core xMin]]
  set branch_y [um $pin_y]
} else {
  set along 1
  set branch_x [um $pin_x]
  set branch_y [um [$core yMin]]
}
set branch [new_clock_net ${capture_clock}_capture]
set stage [new_cell $capture_stage ${capture_clock}_capture_stage $branch_x $branch_y]
[$stage findITerm A] connect $port_net
[$stage findITerm Y] connect $branch
set branch_cells [list $stage]
set branch_nets [list $branch]

set capture [lsort -real -index $along $capture]
set share [expr {int(ceil([llength $capture] / double($capture_leaves)))}]
for {set leaf 0} {$leaf < $capture_leaves} {incr leaf} {
  set members [lrange $capture [expr {$leaf * $share}] [expr {($leaf + 1) * $share - 1}]]
  set middle [mean [lmap member $members {lindex $member $along}]]
  if {$along == 1} {
    set cell [new_cell $capture_leaf ${capture_clock}_capture_leaf$leaf $middle $branch_y]
  } else {
    set cell [new_cell $capture_leaf ${capture_clock}_capture_leaf$leaf $branch_x $middle]
  }
  set net [new_clock_net ${capture_clock}_capture_net$leaf]
  [$cell findITerm A] connect $branch
  [$cell findITerm Y] connect $net
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect $net
  }
  lappend branch_cells $cell
  lappend branch_nets $net
}

# Drive the tree, the clock gate and the branch from one buffer at the
# pin, so that the pin sees a load like that of a data pin and the top's
# matched port buffers stay matched
set pin_buffer [insert_buffer -buffer_cell $capture_stage -net [$port_net getName] -location [list $branch_x $branch_y] \
                  -buffer_name ${capture_clock}_pin -net_name ${capture_clock}_pin]
set pin_buffer [sta::sta_to_db_inst $pin_buffer]
lappend branch_cells $pin_buffer
lappend branch_nets [[$pin_buffer findITerm Y] getNet] $port_net

# Add stages at the pin until the capture flops run capture_lead ahead of
# the latest register at SS, to the nearest half stage
set capture_pins [lmap member $capture {get_full_name [sta_pin [lindex $member 0] CLK]}]
set stage_delay 25.0
for {set stages 1} {$stages < 8} {incr stages} {
  estimate_parasitics -placement
  set latencies [register_latencies $capture_clock slow]
  set early {}
  set rest {}
  dict for {pin latency} $latencies {
    if {$pin in $capture_pins} {
      lappend early $latency
    } else {
      lappend rest $latency
    }
  }
  set lead [expr {[tcl::mathfunc::max {*}$rest] - [mean $early]}]
  puts [format "flow: %d capture stages, capture flops %.1f ps ahead of the latest register" $stages $lead]
  if {$lead - $capture_lead <= $stage_delay / 2} {
    break
  }
  set net [lindex $branch_nets 0]
  set cell [insert_buffer -buffer_cell $capture_stage -net [$net getName] -location [list $branch_x $branch_y] \
              -buffer_name ${capture_clock}_capture_stage -net_name ${capture_clock}_capture]
  set cell [sta::sta_to_db_inst $cell]
  lappend branch_cells $cell
  lappend branch_nets [[$cell findITerm Y] getNet]
}

# Delay each data bit with cells at its flop until it lands within half a
# cell of the capture clock at SS, plus capture_offset
proc data_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return [get_ports [exact [[lindex [$net getBTerms] 0] getName]]]
}

set delay_cells {}
set cell_delay 25.0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set late {}
  foreach member $capture {
    lassign $member flop x y
    set data [port_delay [data_port $flop] [sta_pin $flop D] slow]
    set clock [lindex [clock_arrival [sta_pin $flop CLK] $capture_clock slow] 1]
    if {$data - $clock < $capture_offset - $cell_delay / 2} {
      lappend late $member
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach member $late {
    lassign $member flop x y
    set cell [insert_buffer -buffer_cell $capture_delay -load_pins [sta_pin $flop D] \
                -location [list $x $y] -buffer_name capture_delay -net_name capture_delay]
    lappend delay_cells [sta::sta_to_db_inst $cell]
  }
}
puts "flow: [llength $delay_cells] capture delay cells in $round rounds"

# Keep repair off the branch and the data paths, whose hold slack is large
# and whose every change would come out of the match
foreach cell [concat $branch_cells $delay_cells] {
  $cell setDoNotTouch 1
}
foreach net $branch_nets {
  $net setDoNotTouch 1
}
foreach member $capture {
  set net [[[lindex $member 0] findITerm D] getNet]
  while {$net ne "NULL"} {
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
