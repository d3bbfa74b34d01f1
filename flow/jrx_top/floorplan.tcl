# Top floorplan

set lane_master [[ord::get_db] findMaster jrx_lane]
set sram_master [[ord::get_db] findMaster $sram_name]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set sram_area   [expr {$sram_width * $sram_height}]
set row_height  0.27
set lane_count  [llength $lanes]

# Split the top's cell area between the lane columns and the east column
set patterns {}
foreach unit $column_units {
  lappend patterns $unit*
}
set column_area [standard_cell_area $patterns]
set east_area   [expr {[standard_cell_area] - $column_area}]
set sram_total  [expr {$lane_count * $sram_area}]

# Size the north band and the east column for the same utilization
lassign $outline_step step_x step_y
lassign $core_margin margin_bottom margin_top margin_left margin_right
lassign $sram_keepout keep_left keep_bottom keep_right keep_top
set band_width   [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel}]
set south_height [expr {$south_rows * $row_height}]
set band_least   [expr {$sram_height + $keep_bottom + 2 * $row_height}]
set band_height  [snap_up [expr {max($band_least, \
                   ($column_area + $sram_total) / ($utilization * $band_width))}] $step_y]
set core_height  [expr {$south_height + $lane_height + $band_height}]
# The east column is also wide enough for the sample bus and SYSREF on
# the south edge. The bus is kept in order, which puts it on one layer.
set east_pins    [llength [get_ports {sample_data* sample_valid sysref}]]
set east_least   [expr {$east_pins * $pin_spacing + 1.0}]
set east_width   [snap_up [expr {max($east_least, $east_area / ($utilization * $core_height))}] $step_x]
set core_width   [expr {$band_width + $east_width}]
set die_width    [expr {$core_width + $margin_left + $margin_right}]
set die_height   [expr {$core_height + $margin_bottom + $margin_top}]
puts [format "flow: column cells %.1f um2, east cells %.1f um2, SRAMs %.1f um2" \
  $column_area $east_area $sram_total]
puts [format "flow: band %.3f um high, east column %.3f um wide, die %.3f x %.3f um" \
  $band_height $east_width $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
               [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $platform/openRoad/make_tracks.tcl

set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$die_width - $margin_right}]
set core_y1 [expr {$die_height - $margin_top}]
set lane_y0 [expr {$core_y0 + $south_height}]
set lane_y1 [expr {$lane_y0 + $lane_height}]
set east_x0 [expr {$core_x0 + $band_width}]

# Place the partitions west to east. Their widths and the channel are
# multiples of the M5 pitch, so that their pins stay on the top's tracks.
set lane_x {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [expr {$core_x0 + $lane * ($lane_width + $channel)}]
  lappend lane_x $x
  place_macro -macro_name [lindex $lanes $lane] -location [list $x $lane_y0] -orientation R0 -exact
}

# Stand each SRAM mirrored (MY) at the west end of its column, so that
# its pins, on the east edge, face the read side. The pins are 0.096 um
# apart on M4, which the router reaches along the M4 tracks when the
# SRAM's south edge lies on a multiple of 0.048 um. A rail within 0.027 um
# of the south or north edge (its half width and the spacing) would touch
# the SRAM's obstruction, so the SRAM moves down by tracks until every
# rail is under it or clear of it.
set sram_y [snap_down [expr {$core_y1 - $sram_height}] 0.048]
set rail_clearance 0.027
while 1 {
  set clear 1
  foreach edge [list $sram_y [expr {$sram_y + $sram_height}]] {
    set nearest [expr {$core_y0 + round(($edge - $core_y0) / $row_height) * $row_height}]
    if {abs($nearest - $edge) < $rail_clearance} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
  set sram_y [expr {$sram_y - 0.048}]
}

# Keep each SRAM's sides 0.032 um from the ends of the rows beside it,
# which end on whole sites and the rails with them. That is more than the
# rails' end-of-line keep-out (0.031 um). The SRAM is 0.044 um more than a
# whole number of sites wide, so only a west gap of 0.032 um leaves as
# much on the east side. Each SRAM takes the first such place in its
# partition's span.
#
# The west end matters for the grid. The tapless row pieces under an SRAM
# are dropped, so the rail on the partition's top edge ends at the SRAM.
# The M5 straps above a partition stop at its edge and cannot reach that
# rail, but the straps in the channels can, and the rail west of each
# SRAM runs into a channel or starts at the SRAM.
set site_width [um [[[lindex [[block] getRows] 0] getSite] getWidth]]
set row_gap 0.032
set sram_x {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [expr {[snap_up [expr {[lindex $lane_x $lane] - $core_x0}] $site_width] + $core_x0 + $row_gap}]
  set right [expr {$site_width - fmod($x + $sram_width - $core_x0, $site_width)}]
  if {$right < $row_gap - 1e-6} {
    error [format "flow: SRAM %d at x %.3f um ends %.3f um from the rows east of it" $lane $x $right]
  }
  lappend sram_x $x
  place_macro -macro_name [lindex $srams $lane] -location [list $x $sram_y] -orientation MY -exact
}
foreach name [concat $lanes $srams] {
  [[block] findInst $name] setPlacementStatus FIRM
}

# Lane pins on the south edge, each under the partition's own pin
set depth 0.192
set pin_y [expr {$depth / 2}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [[block] findInst [lindex $lanes $lane]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {![regexp {^lane_(clk|rst_n|data)(\[\d+\])?$} $name -> kind bit]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {[lindex $lane_x $lane] + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name lane_$kind$lane$bit -layer M5 -location [list $x $pin_y] -pin_size [list 0.024 $depth]
  }
}

# SYSREF just east of the partitions, the sample bus at the east end
place_pin -pin_name sysref -layer M5 -location [list [expr {[snap_down $east_x0 0.048] + 0.492}] $pin_y] \
  -pin_size [list 0.024 $depth]
set_io_pin_constraint -pin_names [get_ports {sample_data* sample_valid}] \
  -region bottom:[expr {$east_x0 + 1.0}]-$die_width
set_io_pin_constraint -pin_names [get_ports sample_data*] -group -order

# North edge: core clock and reset at the middle, the register port
# above the east column, the test ports west of the middle
set middle [snap_down [expr {$die_width / 2}] 0.048]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle + 0.012}] [expr {$die_height - $pin_y}]] \
  -pin_size [list 0.024 $depth]
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle + 0.492}] [expr {$die_height - $pin_y}]] \
  -pin_size [list 0.024 $depth]
set axi_span [expr {max($die_width - $east_x0, 0.06 * [llength [get_ports $axi_pins]])}]
set_io_pin_constraint -pin_names [get_ports $axi_pins] -region top:[expr {$die_width - $axi_span}]-$die_width
set_io_pin_constraint -pin_names [get_ports $test_pins] -region top:0-[expr {$middle - 1.0}]
place_pins -hor_layers {M4 M6} -ver_layers $pin_layers

# Taps. A halo here would also cut the rows under the partitions, so
# the keep-out around each SRAM is a placement blockage instead.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# Matched buffers of the lane ports: one for each data bit and clock,
# in the rows under the partitions, straight above their pins
set buffer_master [[ord::get_db] findMaster $port_buffer]
set row_orient {}
foreach row [[block] getRows] {
  set index [expr {round(([um [lindex [$row getOrigin] 1]] - $core_y0) / $row_height)}]
  if {$index < $south_rows} {
    dict set row_orient $index [$row getOrient]
  }
}
set taken {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[um [$box yMin]] < $lane_y0 && ![[$inst getMaster] isBlock]} {
    set row [expr {round(([um [$box yMin]] - $core_y0) / $row_height)}]
    dict lappend taken $row [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set buffered 0
foreach port [get_ports {lane_clk* lane_data*}] {
  set name [get_name $port]
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  set pin_x [um [lindex [$bterm getFirstPinLocation] 1]]
  set width [um [$buffer_master getWidth]]
  set placed 0
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set x [expr {[snap_down [expr {$pin_x - $width / 2 - $core_x0}] $site_width] + $core_x0 + $offset * $site_width}]
    for {set row 0} {$row < $south_rows} {incr row} {
      set free 1
      set spans {}
      if {[dict exists $taken $row]} {
        set spans [dict get $taken $row]
      }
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
    error "flow: no room under $name for its buffer"
  }
  dict lappend taken $row [list $x [expr {$x + $width}]]
  set cell_name "lane_port_buffer_[string map {[ _ ] {}} $name]"
  set buffer [odb::dbInst_create [block] $buffer_master $cell_name]
  set out [odb::dbNet_create [block] ${cell_name}_y]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setOrient [dict get $row_orient $row]
  $buffer setLocation [dbu $x] [dbu [expr {$core_y0 + $row * $row_height}]]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $out setDoNotTouch 1
  incr buffered
}
puts "flow: $buffered lane port buffers placed"

# Keep other cells out of the channels, the rows under the partitions
# and the keep-outs of the SRAMs. The blockages are soft, because taps
# and the port buffers stand in them and legalization checks that.
for {set lane 1} {$lane < $lane_count} {incr lane} {
  set x1 [lindex $lane_x $lane]
  create_blockage -soft -region [list [expr {$x1 - $channel}] $lane_y0 $x1 $lane_y1]
}
create_blockage -soft -region [list $core_x0 $core_y0 $east_x0 $lane_y0]
foreach x $sram_x {
  create_blockage -soft -region [list [expr {$x - $keep_left}] [expr {$sram_y - $keep_bottom}] \
    [expr {$x + $sram_width + $keep_right}] $core_y1]
}

set region_area [dict create \
  south_rows  [expr {$band_width * $south_height}] \
  north_band  [expr {$band_width * $band_height}] \
  east_column [expr {$east_width * $core_height}]]
set buffer_area [expr {$buffered * $width * $row_height}]
set top_area [expr {$core_width * $core_height - $lane_count * $lane_width * $lane_height \
  - ($lane_count - 1) * $channel * $lane_height}]
record_floorplan [dict create \
  die [list $die_width $die_height] core [list $core_width $core_height] \
  lane_size [list $lane_width $lane_height] channel $channel \
  band_height $band_height east_width $east_width south_height $south_height \
  column_cells $column_area east_cells $east_area sram_area $sram_total \
  start_utilization [dict create \
    top [expr {([standard_cell_area] + $sram_total) / $top_area}] \
    south_rows [expr {$buffer_area / [dict get $region_area south_rows]}] \
    north_band [expr {($column_area + $sram_total) / [dict get $region_area north_band]}] \
    east_column [expr {$east_area / [dict get $region_area east_column]}]]]
