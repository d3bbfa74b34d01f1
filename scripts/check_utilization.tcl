# Utilization by level and region, and channel widths

set check_name utilization
source [file dirname [info script]]/check_common.tcl

set channel_limit 10.0
set start_targets {
  jrx_lane {core 0.56} jrx_top {top 0.52}
  jrx_lane_west {core 0.56} jrx_top_west {top 0.52}
  jrx_lane_deep {core 0.56} jrx_top_deep {top 0.52}
}
set start_tolerance 0.01
set aspect_targets {jrx_top {2.4 2.6} jrx_top_west {0.8 1.25} jrx_top_deep {2.4 2.6}}
if {![dict exists $start_targets $level]} {
  give_up "no utilization target for $level"
}

set database [input_file CHECK_DB]

# Starting utilization and outline, from the floorplan's record
set record_file [input_file CHECK_FLOORPLAN_RECORD]
set channel [open $record_file]
set record [read $channel]
close $channel
if {[catch {dict get $record start_utilization} start] || [catch {dict get $record die} die]} {
  give_up "no starting utilization or die in $record_file"
}
lassign [dict get $start_targets $level] region target
if {![dict exists $start $region]} {
  give_up "no starting utilization of $region in $record_file"
}

# Figures of the floorplan check, which ran on the same database before
set log_file [input_file CHECK_FLOORPLAN_LOG]
set channel [open $log_file]
set log [read $channel]
close $channel
if {![regexp -line "^check: $level: (all met|\\d+ missed)$" $log]} {
  give_up "the floorplan check did not run to its end, see $log_file"
}
set regions {}
set channels {}
foreach line [split $log \n] {
  if {[regexp {^check: placed utilization (\w+) \.\.\. \w+ \(([0-9.]+)%} $line -> region_name percent]} {
    dict set regions $region_name [expr {$percent / 100.0}]
  } elseif {[regexp {^check: channel (\d+) \.\.\. \w+ \(([-0-9.]+) um} $line -> index width]} {
    dict set channels $index $width
  } elseif {[string match "check: placed utilization*" $line] || [string match "check: channel *" $line]} {
    give_up "unread line of the floorplan check: $line"
  }
}
if {[dict size $regions] == 0} {
  give_up "the floorplan check gave no region utilization"
}
if {$design ne $lane_module && [dict size $channels] == 0} {
  give_up "the floorplan check gave no channel widths"
}

# Judge the start and the outline
set rows [list [list Figure Value Target Judged]]
set value [dict get $start $region]
lappend rows [list "start, $region" [format %.1f%% [expr {100 * $value}]] \
  [format "%.0f%% +/- %.0f" [expr {100 * $target}] [expr {100 * $start_tolerance}]] yes]
judge [expr {abs($value - $target) <= $start_tolerance + 1e-9}] \
  [format "%s starts at %.1f%%, target %.0f%% within %.0f point" $region [expr {100 * $value}] \
     [expr {100 * $target}] [expr {100 * $start_tolerance}]]
lassign $die die_width die_height
if {[dict exists $aspect_targets $level]} {
  lassign [dict get $aspect_targets $level] low high
  set aspect [expr {$die_width / $die_height}]
  lappend rows [list "aspect" [format %.2f $aspect] [format "%g to %g" $low $high] yes]
  judge [expr {$aspect >= $low && $aspect <= $high}] \
    [format "outline %.3f x %.3f um, aspect %.2f, target %g to %g" $die_width $die_height $aspect $low $high]
}
dict for {index width} $channels {
  lappend rows [list "channel $index" "$width um" [format "<= %.0f um" $channel_limit] yes]
  judge [expr {$width > 0 && $width <= $channel_limit}] \
    [format "channel %d: %.3f um, at most %.0f um" $index $width $channel_limit]
}

# Report the layout's figures, which are not judged: the whole top
# (standard cells, taps and SRAMs over the core outside the partitions,
# fill and decaps left out) and each region
if {$design ne $lane_module} {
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
  lappend rows [list "layout, top outside the partitions" [format %.1f%% [expr {100 * $used / $area}]] - no]
  say [format "layout: top outside the partitions %.1f%% of %.1f um2" [expr {100 * $used / $area}] $area]
}
dict for {region_name ratio} $regions {
  lappend rows [list "layout, $region_name" [format %.1f%% [expr {100 * $ratio}]] - no]
}

set table [format_table $rows]
show_table $table
set text "Utilization of $level\n"
append text "Database $database\n"
append text "Start and outline from [file tail $record_file]; regions and channels from the floorplan check\n"
append text "on the same database ([file tail $log_file]); standard cells, taps and SRAMs count, fill and decaps do not.\n\n"
append text $table
finish utilization.rpt $text
