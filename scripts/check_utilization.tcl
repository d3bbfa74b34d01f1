# Utilization by level and region, and channel widths

set check_name utilization
source [file dirname [info script]]/check_common.tcl

set region_limit 0.56
set channel_limit 10.0

set database [input_file CHECK_DB]

# Figures of the floorplan check, which ran on the same database before
set log_file [input_file CHECK_FLOORPLAN_LOG]
set channel [open $log_file]
set log [read $channel]
close $channel
if {![regexp -line "^check: $design: (all met|\\d+ missed)$" $log]} {
  give_up "the floorplan check did not run to its end, see $log_file"
}
set regions {}
set channels {}
foreach line [split $log \n] {
  if {[regexp {^check: placed utilization (\w+) \.\.\. \w+ \(([0-9.]+)%} $line -> region percent]} {
    dict set regions $region [expr {$percent / 100.0}]
  } elseif {[regexp {^check: channel (\d+) \.\.\. \w+ \(([-0-9.]+) um} $line -> index width]} {
    dict set channels $index $width
  } elseif {[string match "check: placed utilization*" $line] || [string match "check: channel *" $line]} {
    give_up "unread line of the floorplan check: $line"
  }
}
set expected [dict get {jrx_lane {core} jrx_top {south_rows north_band east_column}} $design]
foreach region $expected {
  if {![dict exists $regions $region]} {
    give_up "the floorplan check gave no utilization of $region"
  }
}
if {$design eq "jrx_top" && [dict size $channels] == 0} {
  give_up "the floorplan check gave no channel widths"
}

# The whole top: standard cells, taps and SRAMs over the core outside
# the partitions, fill and decaps left out. The partition's is its core
# region, which the floorplan check gives.
set rows [list [list Region "Area um2" Utilization Limit]]
if {$design eq "jrx_top"} {
  say "reading $database"
  read_layouts
  must "reading $database" {read_db $database}
  set core [[block] getCoreArea]
  lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] bx0 by0 bx1 by1
    if {[$master isBlock] && [$master getName] ne $sram_name} {
      set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
      set dy [expr {min($y1, $by1) - max($y0, $by0)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - $dx * $dy}]
      }
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + ($bx1 - $bx0) * ($by1 - $by0)}]
    }
  }
  set whole [expr {$used / $area}]
  lappend rows [list "top outside the partitions" [format %.1f $area] [format %.1f%% [expr {100 * $whole}]] \
    [format %.0f%% [expr {100 * $region_limit}]]]
  judge [expr {$whole <= $region_limit}] [format "top outside the partitions: %.1f%%, at most %.0f%%" \
    [expr {100 * $whole}] [expr {100 * $region_limit}]]
}
dict for {region ratio} $regions {
  set name [expr {$region eq "core" ? "partition core" : $region}]
  set percent [expr {100 * $ratio}]
  set limit [expr {100 * $region_limit}]
  lappend rows [list $name - [format %.1f%% $percent] [format %.0f%% $limit]]
  judge [expr {$ratio <= $region_limit}] [format "%s: %.1f%%, at most %.0f%%" $name $percent $limit]
}
dict for {index width} $channels {
  lappend rows [list "channel $index" - "$width um" [format "%.0f um" $channel_limit]]
  judge [expr {$width > 0 && $width <= $channel_limit}] \
    [format "channel %d between partitions: %.3f um, at most %.0f um" $index $width $channel_limit]
}

set table [format_table $rows]
show_table $table
set text "Utilization of $design\n"
append text "Database $database\n"
append text "Regions and channels from the floorplan check on the same database ([file tail $log_file]);\n"
append text "standard cells, taps and SRAMs count, fill and decaps do not.\n\n"
append text $table
finish utilization.rpt $text
