# Lane partition floorplan

# Keep the released outline, and record the cell area's share of it,
# scan flops included. A level whose settings give no core height takes
# whole rows for its cells at the planned utilization.
set cell_area [standard_cell_area]
if {![info exists core_height]} {
  set core_height [snap_up [expr {$cell_area / ($utilization * $core_width)}] 0.27]
}
lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width   [expr {$core_width + $margin_left + $margin_right}]
set die_height  [expr {$core_height + $margin_bottom + $margin_top}]
puts [format "flow: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

record_floorplan [dict create \
  cell_area $cell_area die [list $die_width $die_height] \
  core [list $core_width $core_height] \
  start_utilization [list core [expr {$cell_area / ($core_width * $core_height)}]]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
               [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $platform/openRoad/make_tracks.tcl

# Place the lane pins along the south edge, clock amid the data bits,
# spread evenly over the core's width on the tracks of the pin layer
set data_bits [llength [get_ports lane_data*]]
set half [expr {$data_bits / 2}]
set order [list lane_rst_n]
for {set bit 0} {$bit < $half} {incr bit} {
  lappend order "lane_data\[$bit\]"
}
lappend order lane_clk
for {set bit $half} {$bit < $data_bits} {incr bit} {
  lappend order "lane_data\[$bit\]"
}
set tracks [[[block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_first [um [lindex $tracks 0]]
set track_pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set spacing [expr {$core_width / [llength $order]}]
set depth 0.192
set index 0
foreach port $order {
  set want [expr {$margin_left + ($index + 0.5) * $spacing}]
  set x [expr {$track_first + round(($want - $track_first) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$depth / 2}]] -pin_size [list 0.024 $depth]
  incr index
}

# Place the write port on the east edge at the heights of the SRAM's pins
set sram_master [[ord::get_db] findMaster $sram_name]
set east_x [expr {$die_width - $depth / 2}]
foreach {port sram_pin} $write_pins {
  foreach mterm [$sram_master getMTerms] {
    set name [$mterm getName]
    if {![regexp "^$sram_pin\\\[?(\\d*)\\\]?\$" $name -> bit]} {
      continue
    }
    set box [$mterm getBBox]
    set y [expr {$sram_offset + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set pin [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
    place_pin -pin_name $pin -layer M4 -location [list $east_x $y] -pin_size [list $depth 0.024]
  }
}

# Place the correction records on the east edge over the SRAM, on every
# other M4 track, next to the read side
set records [get_ports $record_pins]
set y [expr {$sram_offset + [um [$sram_master getHeight]] + 1.5}]
set y [expr {0.012 + ceil(($y - 0.012) / 0.048) * 0.048}]
foreach port [lsort -dictionary [lmap port $records {get_name $port}]] {
  place_pin -pin_name $port -layer M4 -location [list $east_x $y] -pin_size [list $depth 0.024]
  set y [expr {$y + 0.096}]
}

# Place the other pins along the north edge
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
