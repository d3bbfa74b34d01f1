# West-entry top floorplan

set lane_master [[[block] findInst [lindex $lanes 0]] getMaster]
set sram_master [[ord::get_db] findMaster $sram_name]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set sram_area   [expr {$sram_width * $sram_height}]
set row_height  0.27
set lane_count  [llength $lanes]
lassign $core_margin margin_bottom margin_top margin_left margin_right

# Stack the partitions one SRAM and its gap apart, from the first M4 and
# M6 track above the south rows, with the channel north of each one as
# wide as the last
proc pin_y {master name} {
  set box [[$master findMTerm $name] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lane_pitch   [snap_up [expr {$sram_height + $sram_stack_gap}] $lane_step]
set channel      [expr {$lane_pitch - $lane_height}]
set south_height [expr {[snap_up [expr {$margin_bottom + $south_rows * $row_height}] $lane_step] - $margin_bottom}]
set stack_height [expr {($lane_count - 1) * $lane_pitch + $lane_height + $channel}]
set core_height  [snap_up [expr {$south_height + $stack_height}] $row_height]

# Size the east column for the top's cells at the planned utilization,
# with the lane port buffers and about five taps and end caps a row (the
# rows beside a partition split in two pieces, and across a channel in
# three)
set cell_area  [standard_cell_area]
set sram_total [expr {$lane_count * $sram_area}]
set lane_area  [expr {$lane_count * $lane_width * $lane_height}]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set tap_master [[ord::get_db] findMaster $tap_cell]
set buffer_estimate [expr {[llength [get_ports {lane_clk* lane_data*}]] * [um [$buffer_master getWidth]] * $row_height}]
set tap_estimate [expr {$core_height / $row_height * 5 * [um [$tap_master getWidth]] * $row_height}]
set top_need   [expr {($cell_area + $buffer_estimate + $tap_estimate + $sram_total) / $utilization}]
set west_width [expr {$west_strip + $lane_width + $sram_gap + $sram_width}]
set core_width [snap_up [expr {max($west_width + 4.0, ($top_need + $lane_area) / $core_height)}] 0.432]
set die_width  [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
set east_width [expr {$core_width - $west_width}]
puts [format "flow: lane pitch %.3f um, channel %.3f um, SRAM %.3f um from its partition's origin" \
  $lane_pitch $channel $sram_offset]
puts [format "flow: cells %.1f um2, SRAMs %.1f um2, east column %.3f um wide, die %.3f x %.3f um, aspect %.2f" \
  $cell_area $sram_total $east_width $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
               [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $platform/openRoad/make_tracks.tcl

set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$die_width - $margin_right}]
set core_y1 [expr {$die_height - $margin_top}]
set lane_x  [expr {$core_x0 + $west_strip}]
set sram_x  [expr {$lane_x + $lane_width + $sram_gap}]
set east_x0 [expr {$sram_x + $sram_width}]

# Place the partitions from lane 0 at the south, and each SRAM east of its
# partition, its write pins level with the partition's
set lane_y {}
set sram_y {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set y [expr {$core_y0 + $south_height + $lane * $lane_pitch}]
  if {abs($y / $lane_step - round($y / $lane_step)) > 1e-6} {
    error [format "flow: partition %d at y %.3f um misses the M4 and M6 pitches" $lane $y]
  }
  lappend lane_y $y
  lappend sram_y [expr {$y + $sram_offset}]
  place_macro -macro_name [lindex $lanes $lane] -location [list $lane_x $y] -orientation R0 -exact
  place_macro -macro_name [lindex $srams $lane] -location [list $sram_x [lindex $sram_y end]] \
    -orientation $sram_orient -exact
}
if {[lindex $sram_y 0] < $core_y0 || [lindex $sram_y end] + $sram_height > $core_y1} {
  error "flow: the SRAM column leaves the core"
}
foreach name [concat $lanes $srams] {
  [[block] findInst $name] setPlacementStatus FIRM
}

# Drop the rows under the partitions and the narrow pieces beside them,
# and one row beyond each partition's south and north edges. A partition
# would stand on that row's rail and leave no room for its vias.
cut_rows -halo_width_x 0 -halo_width_y $row_height -row_min_width $row_min_width

# Split every row that crosses the SRAM column, from the gap west of the
# SRAMs to east_gap past them. The grid's straps stop short of the SRAMs,
# and rails there would reach no strap.
set site [[lindex [[block] getRows] 0] getSite]
set site_width [um [$site getWidth]]
set column_x0 [expr {$sram_x - $sram_gap}]
set column_x1 [snap_up [expr {$east_x0 + $east_gap - $core_x0}] $site_width]
set column_x1 [expr {$column_x1 + $core_x0}]
set column_y0 [expr {[lindex $sram_y 0] - $sram_row_gap}]
set column_y1 [expr {[lindex $sram_y end] + $sram_height + $sram_row_gap}]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] <= $column_x0 || [um [$box xMin]] >= $column_x1
      || [um [$box yMax]] <= $column_y0 || [um [$box yMin]] >= $column_y1} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  odb::dbRow_destroy $row
  foreach {from to suffix} [list $x0 [snap_down $column_x0 $site_width] _west $column_x1 $x1 _east] {
    set sites [expr {int(floor(($to - $from) / $site_width + 1e-6))}]
    if {$sites * $site_width >= $row_min_width} {
      odb::dbRow_create [block] $name$suffix $site [dbu $from] $y $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

# Drop the row pieces that end west of the SRAM column, but the strip's. A
# cell there would reach the east column only through a channel, whose few
# tracks the write clocks take. The south rows and the north row run the
# full width and stay.
set dropped 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set beside [expr {[um [$box yMin]] >= [lindex $lane_y 0] - 1e-6 && [um [$box yMax]] <= [lindex $lane_y end] + $lane_height + 1e-6}]
  if {[um [$box xMax]] <= $column_x0 + 1e-6 && !([um [$box xMax]] <= $lane_x + 1e-6 && $beside)} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "flow: $dropped rows west of the SRAM column dropped"

# Lane pins on the west edge, each level with the partition's own pin
set depth 0.192
set pin_x [expr {$depth / 2}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [[block] findInst [lindex $lanes $lane]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {![regexp {^lane_(clk|rst_n|data)(\[\d+\])?$} $name -> kind bit]} {
      continue
    }
    set y [expr {[lindex $lane_y $lane] + [pin_y $lane_master $name]}]
    place_pin -pin_name lane_$kind$lane$bit -layer M4 -location [list $pin_x $y] -pin_size [list $depth 0.024]
  }
}

# East edge: the sample bus in order from the south, with the core
# clock, SYSREF and core reset at the middle, spread over the core's
# height on the M4 tracks
set sample_pins [lsort -dictionary [lmap port [get_ports sample_data*] {get_name $port}]]
lappend sample_pins sample_valid
set half [expr {[llength $sample_pins] / 2}]
set east_order [concat [lrange $sample_pins 0 [expr {$half - 1}]] $east_middle_pins [lrange $sample_pins $half end]]
set tracks [[[block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_first [um [lindex $tracks 0]]
set track_pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set spacing [expr {($core_y1 - $core_y0) / [llength $east_order]}]
set index 0
foreach port $east_order {
  set want [expr {$core_y0 + ($index + 0.5) * $spacing}]
  set y [expr {$track_first + round(($want - $track_first) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - $depth / 2}] $y] -pin_size [list $depth 0.024]
  incr index
}

# North edge: the register port over the east column. South edge: the
# test pins under it, near the top's chains.
set axi_span [expr {max($die_width - $east_x0, 0.1 * [llength [get_ports $axi_pins]])}]
set_io_pin_constraint -pin_names [get_ports $axi_pins] -region top:[expr {$die_width - $axi_span}]-$die_width
set_io_pin_constraint -pin_names [get_ports $test_pins] -region bottom:[expr {$east_x0 + $east_gap}]-$die_width
place_pins -hor_layers {M4 M6} -ver_layers $pin_layers

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# Matched buffers of the lane ports: one for each data bit and clock, in
# the strip west of the partitions, in the row of its pin
set width [um [$buffer_master getWidth]]
set strip_rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] < $lane_x && [um [$box xMax]] <= $lane_x + 1e-6} {
    lappend strip_rows [list [um [$box yMin]] [$row getOrient]]
  }
}
set taken {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[um [$box xMin]] < $lane_x && ![[$inst getMaster] isBlock]} {
    dict lappend taken [um [$box yMin]] [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set buffered 0
foreach port [get_ports {lane_clk* lane_data*}] {
  set name [get_name $port]
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  set pin_y [um [lindex [$bterm getFirstPinLocation] 2]]
  set candidates [lsort -real -index 0 [lmap row $strip_rows {
    list [expr {abs([lindex $row 0] + $row_height / 2 - $pin_y)}] {*}$row}]]
  set placed 0
  foreach candidate [lrange $candidates 0 3] {
    lassign $candidate distance row_y orient
    set spans {}
    if {[dict exists $taken $row_y]} {
      set spans [dict get $taken $row_y]
    }
    for {set x [expr {$core_x0 + $site_width}]} {$x + $width <= $lane_x - $site_width + 1e-6} \
        {set x [expr {$x + $site_width}]} {
      set free 1
      foreach span $spans {
        lassign $span from to
        if {$x < $to - 1e-6 && $x + $width > $from + 1e-6} {
          set free 0
          break
        }
      }
      if {$free} {
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "flow: no room beside $name for its buffer"
  }
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
  set cell_name "lane_port_buffer_[string map {[ _ ] {}} $name]"
  set buffer [odb::dbInst_create [block] $buffer_master $cell_name]
  set out [odb::dbNet_create [block] ${cell_name}_y]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setOrient $orient
  $buffer setLocation [dbu $x] [dbu $row_y]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $out setDoNotTouch 1
  incr buffered
}
puts "flow: $buffered lane port buffers placed"

# Keep other cells out of the strip beside the partitions, which holds
# the port buffers and the lane pins' wires
create_blockage -soft -region [list $core_x0 [lindex $lane_y 0] $lane_x [expr {[lindex $lane_y end] + $lane_height}]]

set top_area [expr {$core_width * $core_height - $lane_area}]
set tap_area 0.0
foreach inst [[block] getInsts] {
  if {[string match $tap_cell [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set tap_area [expr {$tap_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
record_floorplan [dict create \
  die [list $die_width $die_height] core [list $core_width $core_height] \
  aspect [expr {$die_width / $die_height}] \
  lane_size [list $lane_width $lane_height] channel $channel lane_pitch $lane_pitch \
  west_strip $west_strip east_width $east_width south_height $south_height \
  sram_area $sram_total tap_area $tap_area buffer_area [expr {$buffered * $width * $row_height}] \
  top_area $top_area \
  start_utilization [dict create \
    top [expr {([standard_cell_area] + $sram_total) / $top_area}]]]
