# Top floorplan

set lane_master [[[block] findInst [lindex $lanes 0]] getMaster]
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

# Stack the south rows, the partitions and the north band
lassign $outline_step step_x step_y
lassign $core_margin margin_bottom margin_top margin_left margin_right
set south_height [expr {$south_rows * $row_height}]
set band_height  [expr {$band_rows * $row_height}]
set core_height  [expr {$south_height + $lane_height + $band_height}]

# Size the east column for its cells, and for the sample bus on one M5
# track a pin, less the tracks under two strap pairs
set east_pins  [llength [get_ports {sample_data* sample_valid sysref}]]
set east_least [expr {($east_pins + 16) * $pin_spacing + 0.5}]
set east_width [snap_up [expr {max($east_least, $east_area / ($utilization * $core_height))}] $step_x]
set band_width [expr {$lane_count * ($lane_width + $channel)}]

# Widen the east column where the settings ask, until the whole top starts
# at the planned utilization: its cells, the lane port buffers, about five
# taps and end caps a row and the SRAMs. The partitions, the channels and
# the south pins stay where they are.
if {[info exists east_sized_for_top] && $east_sized_for_top} {
  set buffer_master [[ord::get_db] findMaster $port_buffer]
  set tap_master [[ord::get_db] findMaster $tap_cell]
  set buffer_estimate [expr {[llength [get_ports {lane_clk* lane_data*}]] * [um [$buffer_master getWidth]] * $row_height}]
  set tap_estimate [expr {$core_height / $row_height * 5 * [um [$tap_master getWidth]] * $row_height}]
  set top_need [expr {([standard_cell_area] + $buffer_estimate + $tap_estimate + $sram_total) / $utilization}]
  set lane_total [expr {$lane_count * $lane_width * $lane_height}]
  set east_width [expr {max($east_width, [snap_up [expr {($top_need + $lane_total) / $core_height - $band_width}] $step_x])}]
  puts [format "flow: top needs %.1f um2 at %.0f%%, east column %.3f um wide" $top_need [expr {100 * $utilization}] $east_width]
}
set core_width [expr {$band_width + $east_width}]
set die_width  [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
puts [format "flow: column cells %.1f um2, east cells %.1f um2, SRAMs %.1f um2" \
  $column_area $east_area $sram_total]
puts [format "flow: band %.3f um high, east column %.3f um wide, die %.3f x %.3f um, aspect %.2f" \
  $band_height $east_width $die_width $die_height [expr {$die_width / $die_height}]]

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
if {abs($lane_y0 / 0.048 - round($lane_y0 / 0.048)) > 1e-6} {
  error [format "flow: partitions at y %.3f um miss the M4 pitch" $lane_y0]
}

# Place each partition with its channel east of it. Widths and channel
# are multiples of the M5 pitch, which keeps the pins on the top's tracks.
set lane_x {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [expr {$core_x0 + $lane * ($lane_width + $channel)}]
  lappend lane_x $x
  place_macro -macro_name [lindex $lanes $lane] -location [list $x $lane_y0] -orientation R0 -exact
}

# Stand each SRAM unturned in its channel, pins west, at the height where
# its write pins meet the partition's
proc pin_y {master name} {
  set box [[$master findMTerm $name] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sram_y [expr {$lane_y0 + [pin_y $lane_master {ebuf_wdata[0]}] - [pin_y $sram_master {wdata_in[0]}]}]
set rail_clearance 0.027
foreach edge [list $sram_y [expr {$sram_y + $sram_height}]] {
  set nearest [expr {$core_y0 + round(($edge - $core_y0) / $row_height) * $row_height}]
  if {abs($nearest - $edge) < $rail_clearance - 1e-6} {
    error [format "flow: SRAM edge at y %.3f um lies %.3f um from a rail" $edge [expr {abs($nearest - $edge)}]]
  }
}
if {$sram_y + $sram_height > $lane_y1} {
  error "flow: the SRAMs reach into the north band"
}
set sram_x {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [expr {[lindex $lane_x $lane] + $lane_width + $sram_gap}]
  lappend sram_x $x
  place_macro -macro_name [lindex $srams $lane] -location [list $x $sram_y] -orientation R0 -exact
}
foreach name [concat $lanes $srams] {
  [[block] findInst $name] setPlacementStatus FIRM
}

set site_width [um [[[lindex [[block] getRows] 0] getSite] getWidth]]

# Drop the rows under the partitions and the narrow pieces beside each
# SRAM. A piece there would carry rails into the SRAM's obstruction.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width $row_min_width

# Drop the first rows over each SRAM too. The grid's straps stop short
# of the SRAM, and the rails of those rows would reach no strap.
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach x $sram_x {
    if {[um [$box xMax]] > $x - $sram_gap && [um [$box xMin]] < $x + $sram_width
        && [um [$box yMin]] < $sram_y + $sram_height + $sram_row_gap - 1e-6
        && [um [$box yMax]] > $sram_y + 1e-6} {
      odb::dbRow_destroy $row
      break
    }
  }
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

# SYSREF first east of the lanes, then the sample bus in order on every
# M5 track that the core grid's M5 straps leave free
set pin_x [expr {[snap_down $east_x0 0.048] + 0.012 + 0.48}]
place_pin -pin_name sysref -layer M5 -location [list $pin_x $pin_y] -pin_size [list 0.024 $depth]
set straps {}
for {set x $strap_offset} {$x < $core_x1} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [list [expr {$x - 0.036}] [expr {$x + $strap_span + 0.036}]]
}
set sample_pins {}
foreach port [lsort -dictionary [lmap port [get_ports sample_data*] {get_name $port}]] {
  lappend sample_pins $port
}
lappend sample_pins sample_valid
foreach port $sample_pins {
  while 1 {
    set pin_x [expr {$pin_x + $pin_spacing}]
    set free 1
    foreach strap $straps {
      lassign $strap from to
      if {$pin_x + 0.012 > $from && $pin_x - 0.012 < $to} {
        set free 0
      }
    }
    if {$free} {
      break
    }
  }
  place_pin -pin_name $port -layer M5 -location [list $pin_x $pin_y] -pin_size [list 0.024 $depth]
}
if {$pin_x > $die_width - 0.2} {
  error [format "flow: the sample bus ends at x %.3f um, past the die" $pin_x]
}

# North edge: core clock and reset at the middle, the register port
# above the east column, the test ports west of the middle
set middle [snap_down [expr {$die_width / 2}] 0.048]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle + 0.012}] [expr {$die_height - $pin_y}]] \
  -pin_size [list 0.024 $depth]
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle + 0.492}] [expr {$die_height - $pin_y}]] \
  -pin_size [list 0.024 $depth]
set axi_span [expr {max($die_width - $east_x0, 0.1 * [llength [get_ports $axi_pins]])}]
set_io_pin_constraint -pin_names [get_ports $axi_pins] -region top:[expr {$die_width - $axi_span}]-$die_width
set_io_pin_constraint -pin_names [get_ports $test_pins] -region top:0-[expr {$middle - 1.0}]
place_pins -hor_layers {M4 M6} -ver_layers $pin_layers

# Leave the south rows' last rail out under the partitions and SRAMs,
# which stand on it and leave no room for its vias to the straps. Its row
# stays only in the east column.
set site [[lindex [[block] getRows] 0] getSite]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {abs([um [$box yMax]] - $lane_y0) < 1e-6} {
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set first [expr {[snap_up [expr {$east_x0 - $core_x0}] $site_width] + $core_x0}]
    set sites [expr {int(round(($core_x1 - $first) / $site_width))}]
    odb::dbRow_create [block] $name $site [dbu $first] $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# Matched buffers of the lane ports: one for each data bit and clock,
# in the rows under the partitions, straight above their pins
set buffer_master [[ord::get_db] findMaster $port_buffer]
set row_orient {}
foreach row [[block] getRows] {
  set index [expr {round(([um [lindex [$row getOrigin] 1]] - $core_y0) / $row_height)}]
  if {$index < $south_rows && [um [lindex [$row getOrigin] 0]] < $east_x0} {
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
    foreach row [lsort -integer [dict keys $row_orient]] {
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

# Keep repair off the write ports. No rows stand beside an SRAM, so a
# buffer on one of these wires would pull it out of the gap to a row
# tens of microns away. The partition holds the data for the SRAM.
foreach name $lanes {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {[string match ebuf_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Keep other cells out of the rows under the partitions, which hold the
# port buffers and the lane pins' wires. The blockage is soft, because
# taps and the port buffers stand in it and legalization checks that.
create_blockage -soft -region [list $core_x0 $core_y0 $east_x0 $lane_y0]

set lane_area [expr {$lane_count * $lane_width * $lane_height}]
set top_area [expr {$core_width * $core_height - $lane_area}]
set channel_area [expr {$lane_count * $channel * $lane_height}]
set band_area [expr {$band_width * $band_height}]
set south_area [expr {$band_width * $south_height}]
set east_area_um2 [expr {$east_width * $core_height}]
set buffer_area [expr {$buffered * $width * $row_height}]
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
  lane_size [list $lane_width $lane_height] channel $channel \
  band_height $band_height east_width $east_width south_height $south_height \
  column_cells $column_area east_cells $east_area sram_area $sram_total \
  tap_area $tap_area buffer_area $buffer_area top_area $top_area \
  start_utilization [dict create \
    top [expr {([standard_cell_area] + $sram_total) / $top_area}]]]
