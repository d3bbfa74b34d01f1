# Floorplan regions

# Boxes in microns, {name llx lly urx ury}. A partition has one region,
# its core. The top's follow from where the partitions stand, in a row
# from the west or stacked from the south.
proc floorplan_regions {} {
  set core [[block] getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set lanes [hard_block_boxes]
  if {$lanes eq ""} {
    return [list [concat core $core_box]]
  }
  if {[llength $lanes] > 1 && [lindex [lindex $lanes 0] 0] == [lindex [lindex $lanes 1] 0]} {
    return [stacked_regions $core_box [lsort -real -index 1 $lanes]]
  }
  lassign $core_box cx0 cy0 cx1 cy1
  set ly0 [lindex [lindex $lanes 0] 1]
  set ly1 [lindex [lindex $lanes 0] 3]
  set channel [expr {[lindex [lindex $lanes 1] 0] - [lindex [lindex $lanes 0] 2]}]
  set regions {}
  set index 0
  foreach box $lanes {
    set x1 [lindex $box 2]
    lappend regions [list channel$index $x1 $ly0 [expr {$x1 + $channel}] $ly1]
    incr index
  }
  set ex0 [expr {[lindex [lindex $lanes end] 2] + $channel}]
  return [concat [list [list south_rows $cx0 $cy0 $ex0 $ly0]] $regions \
    [list [list north_band $cx0 $ly1 $ex0 $cy1] [list east_column $ex0 $cy0 $cx1 $cy1]]]
}

# Regions of partitions stacked at one x: the rows under them, the strip
# west of them, a channel north of each, the SRAM column east of them and
# the east column
proc stacked_regions {core_box lanes} {
  lassign $core_box cx0 cy0 cx1 cy1
  lassign [lindex $lanes 0] lx0 ly0 lx1 ly1
  set pitch [expr {[lindex [lindex $lanes 1] 1] - $ly0}]
  set channel [expr {$pitch - ($ly1 - $ly0)}]
  set stack_y1 [expr {[lindex [lindex $lanes end] 3] + $channel}]
  set sx1 $lx1
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_name} {
      set sx1 [expr {max($sx1, [um [[$inst getBBox] xMax]])}]
    }
  }
  set regions [list [list south_rows $cx0 $cy0 $sx1 $ly0] [list west_strip $cx0 $ly0 $lx0 $stack_y1]]
  set index 0
  foreach box $lanes {
    set y1 [lindex $box 3]
    lappend regions [list channel$index $lx0 $y1 $lx1 [expr {$y1 + $channel}]]
    incr index
  }
  lappend regions [list sram_column $lx1 $ly0 $sx1 $stack_y1]
  if {$stack_y1 < $cy1} {
    lappend regions [list north_rows $cx0 $stack_y1 $sx1 $cy1]
  }
  return [concat $regions [list [list east_column $sx1 $cy0 $cx1 $cy1]]]
}

# Boxes of the hard blocks, west to east
proc hard_block_boxes {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::sram_name} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return [lsort -real -index 0 $boxes]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

# Utilization of each region: standard cells, taps and SRAMs over the
# region's area outside the partitions, fill left out
proc region_utilization {} {
  set result {}
  set blocked [hard_block_boxes]
  foreach region [floorplan_regions] {
    set box [lrange $region 1 4]
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach other $blocked {
      set area [expr {$area - [overlap $box $other]}]
    }
    set used 0.0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [$master getName] ne $::sram_name} {
        continue
      }
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set inst_box [$inst getBBox]
      set bounds [list [um [$inst_box xMin]] [um [$inst_box yMin]] [um [$inst_box xMax]] [um [$inst_box yMax]]]
      set used [expr {$used + [overlap $box $bounds]}]
    }
    lappend result [lindex $region 0] [list $area $used [expr {$area > 0 ? $used / $area : 0}]]
  }
  return $result
}
