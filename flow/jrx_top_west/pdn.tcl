# West-entry top power grid

# Choose the M5 strap pairs' offset from the core's west edge: the first
# that keeps every pair strap_clearance from the blocks' west and east
# edges and puts one in the strip of port buffers
set core_x0 [um [[[block] getCoreArea] xMin]]
set block_edges {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_edges [expr {[um [$box xMin]] - $core_x0}] [expr {[um [$box xMax]] - $core_x0}]
  }
}
set pair_width [expr {$strap_span - 0.0}]
set strap_offset ""
for {set step 0} {$step < 200} {incr step} {
  set offset [expr {0.3 + $step * 0.012}]
  set clear [expr {$offset + $pair_width + $strap_clearance < $west_strip}]
  for {set x $offset} {$clear && $x < [tcl::mathfunc::max {*}$block_edges] + $strap_pitch} {set x [expr {$x + $strap_pitch}]} {
    foreach edge $block_edges {
      if {$edge > $x - 0.06 - $strap_clearance && $edge < $x - 0.06 + $pair_width + $strap_clearance} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq ""} {
  error "flow: no M5 strap offset clears the blocks' edges"
}
puts [format "flow: M5 strap pairs from %.3f um, every %.1f um" $strap_offset $strap_pitch]

source [file dirname [info script]]/../jrx_top/pdn.tcl
