# West-entry top power grid

# Choose the M5 strap pairs' offset from the core's west edge: the
# middle of the offsets that keep every pair strap_clearance from the
# blocks' west and east edges and put one in the strip of port buffers
set core_x0 [um [[[block] getCoreArea] xMin]]
set block_edges {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_edges [expr {[um [$box xMin]] - $core_x0}] [expr {[um [$box xMax]] - $core_x0}]
  }
}
set last_edge [tcl::mathfunc::max {*}$block_edges]
set clear_offsets {}
for {set step 0} {$step < 450} {incr step} {
  set offset [expr {0.3 + $step * 0.012}]
  set clear [expr {$offset - 0.06 + $strap_span + $strap_clearance <= $west_strip}]
  for {set x $offset} {$clear && $x < $last_edge + $strap_pitch} {set x [expr {$x + $strap_pitch}]} {
    foreach edge $block_edges {
      if {$edge > $x - 0.06 - $strap_clearance && $edge < $x - 0.06 + $strap_span + $strap_clearance} {
        set clear 0
      }
    }
  }
  if {$clear} {
    lappend clear_offsets $offset
  }
}
if {[llength $clear_offsets] == 0} {
  error "flow: no M5 strap offset clears the blocks' edges"
}
set strap_offset [lindex $clear_offsets [expr {[llength $clear_offsets] / 2}]]
puts [format "flow: M5 strap pairs from %.3f um, every %.1f um, %d offsets clear from %.3f to %.3f um" \
  $strap_offset $strap_pitch [llength $clear_offsets] [lindex $clear_offsets 0] [lindex $clear_offsets end]]

# Center an M6 strap pair in every channel, the north band and the south
# rows: pairs every third of the partitions' pitch, one of them at the
# middle of the channel north of the lowest partition
set core_y0 [um [[[block] getCoreArea] yMin]]
set lane_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_name} {
    set box [$inst getBBox]
    lappend lane_boxes [list [um [$box yMin]] [um [$box yMax]]]
  }
}
set lane_boxes [lsort -real -index 0 $lane_boxes]
set lane_pitch [expr {[lindex $lane_boxes 1 0] - [lindex $lane_boxes 0 0]}]
set channel_middle [expr {([lindex $lane_boxes 0 1] + [lindex $lane_boxes 1 0]) / 2 - $core_y0}]
set m6_pitch [expr {$lane_pitch / 3}]
set m6_offset [expr {fmod($channel_middle - $m6_pair_half, $m6_pitch)}]
puts [format "flow: M6 strap pairs from %.3f um, every %.3f um" $m6_offset $m6_pitch]

source [file dirname [info script]]/../jrx_top/pdn.tcl

# Give each SRAM M6 pairs of its own, level with the partitions' M6 pairs,
# whose heights the partitions' east pins keep free, so that their wires
# pass over the SRAM between them. The core grid's pairs there, every
# 9.664 um, left the SRAMs over the 2.5% drop at the fast grade (run 040).
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $sram_m6_offset
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
