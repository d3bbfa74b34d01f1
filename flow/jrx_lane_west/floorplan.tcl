# West-entry lane partition floorplan

# Keep the planned outline, and record the cell area's share of it,
# scan flops included
set cell_area [standard_cell_area]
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

# Place the lane pins along the west edge, south to north in release
# 1.4's order, spread evenly over the core's height on the M4 tracks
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
set tracks [[[block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_first [um [lindex $tracks 0]]
set track_pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set spacing [expr {$core_height / [llength $order]}]
set depth 0.192
set index 0
foreach port $order {
  set want [expr {$margin_bottom + ($index + 0.5) * $spacing}]
  set y [expr {$track_first + round(($want - $track_first) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $port -layer M4 -location [list [expr {$depth / 2}] $y] -pin_size [list $depth 0.024]
  incr index
}

# Place the other pins on the east edge, on the M6 tracks that neither
# strap pairs cover, evenly over the core's height
set pair_centre [expr {$margin_bottom + 0.513}]
set pair_span   0.672
set keepouts $east_keepouts
for {set y [expr {$pair_centre - 0.144}]} {$y < $die_height} {set y [expr {$y + 5.4}]} {
  lappend keepouts [list $y [expr {$y + $pair_span}]]
}
set tracks [[[block] findTrackGrid [[ord::get_db_tech] findLayer $east_layer]] getGridY]
set free {}
foreach track $tracks {
  set y [um $track]
  if {$y < $margin_bottom || $y > $die_height - $margin_top} {
    continue
  }
  set clear 1
  foreach keepout $keepouts {
    lassign $keepout from to
    if {$y > $from - $strap_keepout && $y < $to + $strap_keepout} {
      set clear 0
    }
  }
  if {$clear} {
    lappend free $y
  }
}
set east_order {}
foreach group $east_groups {
  lappend east_order {*}[lsort -dictionary [lmap port [get_ports $group] {get_name $port}]]
}
set step [expr {[llength $free] / double([llength $east_order])}]
if {$step < 2} {
  error [format "flow: %d east pins on %d free M6 tracks" [llength $east_order] [llength $free]]
}
set east_x [expr {$die_width - $depth / 2}]
set index 0
foreach port $east_order {
  set y [lindex $free [expr {int($index * $step)}]]
  place_pin -pin_name $port -layer $east_layer -location [list $east_x $y] -pin_size [list $depth 0.032]
  incr index
}
puts [format "flow: %d east pins on %d free %s tracks, every %.2f" [llength $east_order] [llength $free] $east_layer $step]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
