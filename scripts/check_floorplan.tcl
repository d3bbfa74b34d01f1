# Floorplan and scan check

source [file dirname [info script]]/../flow/lib/common.tcl
source $flow_dir/lib/regions.tcl
source $flow_dir/lib/port_buffers.tcl

# Floorplan and scan targets of each level. Each level starts within one
# point of its utilization target, and the top's outline has the chip's
# aspect.
set targets {
  jrx_lane {
    start_utilization {core {0.55 0.57}}
    top_layer M6 supply_layers {M6} grid_top M6
    south_pins {lane_clk lane_rst_n lane_data*} east_pins {ebuf_* corr_*}
    pin_layers {south M5 north M5 east M4}
    chains {lane_clk {0 1 2 3}}
    capture_distance 5
  }
  jrx_top {
    start_utilization {top {0.51 0.53}}
    aspect {2.4 2.6}
    top_layer M7 supply_layers {M7 M8 M9} grid_top M9
    pin_layers {M5 M7}
    lanes 4 stack east channel {0 10} south_rows {1.6 1.7}
    sram_orient R0
    chains {core_clk {0 1 2} cfg_clk {3}}
    sample_distance 15
  }
  jrx_lane_west {
    start_utilization {core {0.55 0.57}}
    top_layer M6 supply_layers {M6} grid_top M6
    west_pins {lane_clk lane_rst_n lane_data*} east_pins {ebuf_* corr_* sts_* cfg_* scan_* test_mode}
    pin_layers {west M4 east M6}
    west_order {lane_rst_n {lane_data 0 32} lane_clk {lane_data 33 65}}
    east_order {{ebuf_wdata 0 63} {ebuf_waddr 0 5} ebuf_wen {corr_valid 0 1} {corr_word 0 9} {corr_bit 0 11}
                {corr_pattern 0 17} sts_block_lock sts_crc_toggle sts_emb_toggle sts_fec_failed_toggle
                sts_fec_fixed_toggle sts_mb_lock sts_ready cfg_enable cfg_fec_mode scan_en {scan_in 0 3}
                {scan_out 0 3} test_mode}
    chains {lane_clk {0 1 2 3}}
    capture_distance 5
  }
  jrx_top_west {
    start_utilization {top {0.51 0.53}}
    aspect {0.8 1.25}
    top_layer M7 supply_layers {M7 M8 M9} grid_top M9
    pin_layers {west M4 east M4 north {M5 M7} south {M5 M7}}
    east_order {{sample_data 0 47} core_clk sysref core_rst_n {sample_data 48 95} sample_valid}
    lanes 4 stack north lane_pitch 28.992 channel {0 10} south_rows {1.7 1.8}
    sram_orient MY sram_pins east sram_gap 0.6 column_gap 0.6 west_strip 3.024
    chains {core_clk {0 1 2} cfg_clk {3}}
    sample_distance 15
  }
  jrx_lane_deep {
    start_utilization {core {0.55 0.57}}
    top_layer M6 supply_layers {M6} grid_top M6
    south_pins {lane_clk lane_rst_n lane_data*} east_pins {ebuf_* corr_*}
    pin_layers {south M5 north M5 east M4}
    write_offset 0.048
    chains {lane_clk {0 1 2 3}}
    capture_distance 5
  }
  jrx_top_deep {
    start_utilization {top {0.51 0.53}}
    aspect {2.4 2.6}
    top_layer M7 supply_layers {M7 M8 M9} grid_top M9
    pin_layers {M5 M7}
    lanes 4 stack east channel {0 10} south_rows {1.6 1.7}
    sram_orient R0
    chains {core_clk {0 1 2} cfg_clk {3}}
    sample_distance 15
  }
}
if {![dict exists $targets $level]} {
  puts "check: $level: no targets for this level"
  exit 2
}
set target [dict get $targets $level]
set misses 0

proc check {name ok detail} {
  if {$ok} {
    puts "check: $name ... ok ($detail)"
  } else {
    puts "check: $name ... MISS ($detail)"
    incr ::misses
  }
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

puts "check: $level, module $design, settings [flow_env FLOW_SETTINGS flow/$level/setup.tcl]"
open_stage 3_place

# Settings
check "signal layers" [expr {$max_layer eq [dict get $target top_layer] && [layer_level $min_layer] >= 1}] \
  "$min_layer to $max_layer, top layer [dict get $target top_layer]"
set grid_top [lindex [lsort -command {apply {{a b} {expr {[layer_level $a] - [layer_level $b]}}}} $grid_layers] end]
check "grid layers" [expr {$grid_top eq [dict get $target grid_top]}] "$grid_layers"
set chains_set [dict keys $scan_chains]
check "chain domains in the settings" [expr {[lsort $chains_set] eq [lsort [dict keys [dict get $target chains]]]}] \
  "$chains_set"
dict for {clock ports} [dict get $target chains] {
  check "chains on $clock in the settings" [expr {[dict get $scan_chains $clock ports] eq $ports}] \
    "ports [dict get $scan_chains $clock ports], planned $ports"
}

# Floorplan record
set record_file $report_dir/2_floorplan.txt
set channel_record [open $record_file]
set record [read $channel_record]
close $channel_record
dict for {region bounds} [dict get $target start_utilization] {
  lassign $bounds low high
  set value [dict get [dict get $record start_utilization] $region]
  check "start utilization $region" [expr {$value >= $low && $value <= $high}] \
    [format "%.1f%%, target %.0f%% to %.0f%%" [expr {100 * $value}] [expr {100 * $low}] [expr {100 * $high}]]
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  lassign [dict get $record die] die_width die_height
  set aspect [expr {$die_width / $die_height}]
  check "outline aspect" [expr {$aspect >= $low && $aspect <= $high}] \
    [format "%.3f x %.3f um, %.2f:1, target %g to %g" $die_width $die_height $aspect $low $high]
}

# Placed design

set unplaced 0
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check "every instance placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Report each region's placed utilization. The specification's 56% per
# region is a routability rule that global route judges, not this check.
foreach {region figures} [region_utilization] {
  lassign $figures area used ratio
  puts [format "check: placed utilization %s ... info (%.1f%% of %.1f um2)" $region [expr {100 * $ratio}] $area]
}

# Supply pins and signal pin layers
set top_level [layer_level [dict get $target top_layer]]
set pin_layers {}
set too_high {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set pin_layers $layer 1
      } elseif {[layer_level $layer] > $top_level} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
check "supply pin layers" [expr {[lsort [dict keys $pin_layers]] eq [lsort [dict get $target supply_layers]]}] \
  "[lsort [dict keys $pin_layers]], planned [dict get $target supply_layers]"
check "signal pins up to [dict get $target top_layer]" [expr {[llength $too_high] == 0}] "[llength $too_high] above"

proc pin_box {name} {
  set bterm [[block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}

proc pin_edge {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  set die [[block] getDieArea]
  if {$y0 <= [um [$die yMin]] + 0.001} {
    return south
  }
  if {$y1 >= [um [$die yMax]] - 0.001} {
    return north
  }
  if {$x1 >= [um [$die xMax]] - 0.001} {
    return east
  }
  return west
}

proc pin_x {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}

proc pin_y {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2}]
}

proc compare_y {a b} {
  return [expr {[pin_y $a] < [pin_y $b] ? -1 : [pin_y $a] > [pin_y $b]}]
}

# Signal pins on one edge of the die
proc pins_on_edge {edge} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_edge [$bterm getName]] eq $edge} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Pin names of a planned order, each bus given as {name first last}
proc planned_order {items} {
  set names {}
  foreach item $items {
    if {[llength $item] == 3} {
      lassign $item bus first last
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  return $names
}

# Check the pins of one edge against their planned order from the south
proc check_order {name edge items} {
  set planned [planned_order $items]
  set found [lmap pin [lsort -command compare_y [pins_on_edge $edge]] {plain_name $pin}]
  set first_wrong [first_difference $found $planned]
  set detail "[llength $found] pins on the $edge edge, [llength $planned] planned"
  if {$first_wrong >= 0} {
    append detail ", pin [expr {$first_wrong + 1}] from the south is [lindex $found $first_wrong], planned [lindex $planned $first_wrong]"
  }
  check $name [expr {$first_wrong < 0}] $detail
}

# Index of the first place where two lists differ, -1 where they agree
proc first_difference {found planned} {
  set length [expr {max([llength $found], [llength $planned])}]
  for {set index 0} {$index < $length} {incr index} {
    if {[lindex $found $index] ne [lindex $planned $index]} {
      return $index
    }
  }
  return -1
}

# Distance from a cell's lower-left corner to a pin's centre, along x
# plus along y, the measure of the specification's figures
proc pin_distance {inst name} {
  set box [$inst getBBox]
  lassign [pin_box $name] x0 y0 x1 y1
  return [expr {abs([um [$box xMin]] - ($x0 + $x1) / 2) + abs([um [$box yMin]] - ($y0 + $y1) / 2)}]
}

# Register that drives an output pin through buffers and inverters alone
proc pin_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      return $cell
    }
    if {![is_buffer_cell [$cell getMaster]] || [$cell findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Input pin that reaches a flop's D through buffers and delay cells alone
proc input_pin {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_cell [[$driver getInst] getMaster]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Check each flop's distance from its pin against a limit, naming the
# worst and those beyond it
proc check_distances {name pairs unmatched limit} {
  set found {}
  set unplaced 0
  foreach pair $pairs {
    lassign $pair flop pin
    if {![$flop isPlaced]} {
      incr unplaced
      continue
    }
    lappend found [list [pin_distance $flop $pin] [plain_name [$flop getName]] $pin]
  }
  set found [lsort -real -decreasing -index 0 $found]
  set beyond {}
  foreach entry $found {
    if {[lindex $entry 0] > $limit} {
      lappend beyond $entry
    }
  }
  set detail "[llength $found] flops[expr {$unplaced ? " placed, $unplaced not" : ""}]"
  if {[llength $found] > 0} {
    lassign [lindex $found 0] distance flop pin
    append detail [format ", worst %.2f um (%s from %s)" $distance $flop $pin]
  }
  append detail [format ", %d beyond %g um" [llength $beyond] $limit]
  if {[llength $beyond] > 0} {
    append detail ": [join [lmap entry [lrange $beyond 0 2] {format "%s %.2f um from %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]}] {, }]"
  }
  if {[llength $unmatched] > 0} {
    append detail ", [llength $unmatched] without a pin or flop: [lrange $unmatched 0 4]"
  }
  check $name [expr {[llength $found] > 0 && $unplaced == 0 && [llength $beyond] == 0 && [llength $unmatched] == 0}] $detail
}

# Scan chains: follow each one from its scan-in port, through the
# buffers and inverters that repair put on the way
proc next_scan_input {net} {
  set front [list $net]
  set ports {}
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set further {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $iterm {}]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          lappend further [[$cell findITerm Y] getNet]
        }
      }
    }
    set front $further
  }
  return [list "" $ports]
}

proc follow_chain {port} {
  set net [[[block] findBTerm $port] getNet]
  set flops {}
  while {1} {
    lassign [next_scan_input $net] input ends
    if {$input eq ""} {
      return [list $flops $ends]
    }
    set flop [$input getInst]
    lappend flops $flop
    if {[llength $flops] > 100000} {
      return [list $flops loop]
    }
    set net [[$flop findITerm QN] getNet]
  }
}

set chained {}
dict for {clock ports} [dict get $target chains] {
  set lengths {}
  foreach port $ports {
    lassign [follow_chain "$scan_in_port\[$port\]"] flops ends
    set foreign 0
    set synchronizers 0
    foreach flop $flops {
      dict set chained [$flop getName] 1
      if {[clock_source [$flop findITerm CLK]] ne $clock} {
        incr foreign
      }
      if {[excluded_from_scan [$flop getName]]} {
        incr synchronizers
      }
    }
    lappend lengths [llength $flops]
    set head rising
    if {[llength $flops] > 0 && [string match SDFL* [[[lindex $flops 0] getMaster] getName]]} {
      set head falling
    }
    check "chain $port" [expr {[llength $flops] > 0 && "$scan_out_port\[$port\]" in $ends \
                               && $foreign == 0 && $synchronizers == 0 && $head eq "rising"}] \
      "[llength $flops] flops on $clock, ends at [expr {$ends eq "" ? "nothing" : $ends}], $foreign on other clocks, $synchronizers synchronizer stages, $head edge first"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check "chains on $clock balanced" [expr {$spread <= 1}] "lengths $lengths"
}
set loose 0
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
check "every scan flop on a chain" [expr {$loose == 0}] "$loose left out"

# Port buffers, on every port but those that later steps buffer
set bare [lmap bterm [bare_ports $unbuffered_ports] {$bterm getName}]
check "port buffers" [expr {[llength $bare] == 0}] \
  "[llength $bare] ports meet logic[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}], $unbuffered_ports left to later steps"

# Capture flops near their lane data pins
if {[dict exists $target capture_distance]} {
  set pairs {}
  set unmatched {}
  foreach inst [[block] getInsts] {
    if {![name_matches [$inst getName] $capture_flops]} {
      continue
    }
    set pin [input_pin $inst]
    if {[string match lane_data* $pin]} {
      lappend pairs [list $inst $pin]
    } else {
      lappend unmatched [plain_name [$inst getName]]
    }
  }
  check_distances "capture flops at their pins" $pairs $unmatched [dict get $target capture_distance]
}

# Sample output flops near their pins
if {[dict exists $target sample_distance]} {
  set pairs {}
  set unmatched {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![name_matches [$bterm getName] $pin_registers]} {
      continue
    }
    set flop [pin_register $bterm]
    if {$flop eq ""} {
      lappend unmatched [$bterm getName]
    } else {
      lappend pairs [list $flop [$bterm getName]]
    }
  }
  check_distances "sample output flops at their pins" $pairs $unmatched [dict get $target sample_distance]
}

# Partition: lane pins on one edge, the write port east, every other
# pin north
if {$design eq $lane_module} {
  set sides {}
  foreach edge {south west east} {
    if {[dict exists $target ${edge}_pins]} {
      dict set sides $edge [dict get $target ${edge}_pins]
    }
  }
  set wrong {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set want north
    dict for {edge patterns} $sides {
      if {[name_matches $name $patterns]} {
        set want $edge
        break
      }
    }
    if {[pin_edge $name] ne $want || [lindex [pin_box $name] 4] ne [dict get $target pin_layers $want]} {
      lappend wrong $name
    }
  }
  set plan [lmap {edge patterns} $sides {format "%s on %s %s" $patterns $edge [dict get $target pin_layers $edge]}]
  check "pin sides and layers" [expr {[llength $wrong] == 0}] \
    "[join $plan {, }][expr {[dict exists $target pin_layers north] ? ", the rest north on [dict get $target pin_layers north]" : ""}]; [llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

  # Lane clock amid its data on the south edge
  if {[dict exists $sides south]} {
    set data_x {}
    foreach port [get_ports lane_data*] {
      lappend data_x [pin_x [get_name $port]]
    }
    set data_x [lsort -real $data_x]
    set middle [lindex $data_x [expr {[llength $data_x] / 2}]]
    set below [lindex $data_x [expr {[llength $data_x] / 2 - 1}]]
    set clock_x [pin_x lane_clk]
    check "lane clock amid its data" [expr {$clock_x > $below && $clock_x < $middle}] \
      [format "clock at %.3f um, between data pins at %.3f and %.3f um" $clock_x $below $middle]
  }

  # Lane pins on the west edge and the rest on the east edge, each in
  # their planned order from the south
  if {[dict exists $target west_order]} {
    check_order "lane pins in order from the south" west [dict get $target west_order]
  }
  if {[dict exists $target east_order]} {
    check_order "east pins in order from the south" east [dict get $target east_order]
  }

  # Write port level with the SRAM's pins, less the planned offset
  if {[dict exists $target write_offset]} {
    set offset [dict get $target write_offset]
    set sram_master [[ord::get_db] findMaster $sram_name]
    set unlevel {}
    set matched 0
    foreach mterm [$sram_master getMTerms] {
      if {![regexp {^(wdata|waddr|wen)_in(.*)$} [$mterm getName] -> kind bit]} {
        continue
      }
      set port "ebuf_$kind$bit"
      if {[[block] findBTerm $port] eq "NULL"} {
        lappend unlevel $port
        continue
      }
      incr matched
      set box [$mterm getBBox]
      set want [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] + $offset}]
      lassign [pin_box $port] x0 y0 x1 y1
      if {abs(($y0 + $y1) / 2 - $want) > 0.0005} {
        lappend unlevel $port
      }
    }
    set ports [llength [get_ports ebuf_*]]
    check "write port level with the SRAM's pins" [expr {[llength $unlevel] == 0 && $matched == $ports}] \
      [format "%d of %d ports matched, %d not %.3f um from their SRAM pin's height%s" $matched $ports \
        [llength $unlevel] $offset [expr {[llength $unlevel] ? ": [lrange $unlevel 0 4]" : ""}]]
  }

  # North pins over the east end of the edge
  if {[dict exists $target north_span]} {
    set span [dict get $target north_span]
    set die_x [um [[[block] getDieArea] xMax]]
    set west_most [tcl::mathfunc::min {*}[lmap name [pins_on_edge north] {pin_x $name}]]
    check "north pins within the east [format %g $span] um" [expr {$west_most >= $die_x - $span - 0.0005}] \
      [format "westmost at %.3f um, %.3f um from the east edge" $west_most [expr {$die_x - $west_most}]]
  }
}

# Top: partitions, channels, SRAMs, pins and port buffers
if {$design ne $lane_module} {
  set boxes {}
  foreach name $lanes {
    set inst [[block] findInst $name]
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $name]
  }
  check "partitions" [expr {[llength $boxes] == [dict get $target lanes]}] "[llength $boxes] placed"

  # Partitions in a row from the west, or stacked from the south, with
  # the channel after each one
  set stack [dict get $target stack]
  set low_side [expr {$stack eq "east" ? 0 : 1}]
  set high_side [expr {$low_side + 2}]
  set sorted [lsort -real -index $low_side $boxes]
  check "partitions [expr {$stack eq "east" ? "west to east" : "south to north"}]" \
    [expr {[lmap box $sorted {lindex $box 4}] eq $lanes}] "[lmap box $sorted {lindex $box 4}]"
  lassign [dict get $target channel] low high
  set pitch [expr {[lindex [lindex $sorted 1] $low_side] - [lindex [lindex $sorted 0] $low_side]}]
  for {set index 0} {$index < [llength $sorted]} {incr index} {
    set gap [expr {$pitch - ([lindex [lindex $sorted $index] $high_side] - [lindex [lindex $sorted $index] $low_side])}]
    if {$index + 1 < [llength $sorted]} {
      set gap [expr {[lindex [lindex $sorted [expr {$index + 1}]] $low_side] - [lindex [lindex $sorted $index] $high_side]}]
    }
    check "channel $index" [expr {$gap > $low && $gap <= $high}] [format "%.3f um, at most %.0f um" $gap $high]
  }
  if {[dict exists $target lane_pitch]} {
    set step [dict get $target lane_pitch]
    set x0 [lindex [lindex $sorted 0] 0]
    set astray 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set box [lindex $sorted $index]
      set below [lindex $sorted [expr {$index - 1}]]
      if {abs([lindex $box 0] - $x0) > 0.0005 || abs([lindex $box 1] - [lindex $below 1] - $step) > 0.0005} {
        incr astray
      }
    }
    check "partitions at one x, $step um apart" [expr {$astray == 0}] \
      [format "x %.3f um, y %s um, %d astray" $x0 [join [lmap box $sorted {format %.3f [lindex $box 1]}]] $astray]
  }
  set core [[block] getCoreArea]
  set rows_height [expr {[lindex [lindex $sorted 0] 1] - [um [$core yMin]]}]
  lassign [dict get $target south_rows] low high
  check "rows under the partitions" [expr {$rows_height >= $low && $rows_height <= $high}] \
    [format "%.2f um high" $rows_height]
  set off_pitch 0
  foreach box $sorted {
    set steps [expr {[lindex $box 1] / 0.048}]
    if {abs($steps - round($steps)) > 1e-6} {
      incr off_pitch
    }
  }
  set heights [lsort -unique -real [lmap box $sorted {lindex $box 1}]]
  check "partitions on the M4 pitch" [expr {$off_pitch == 0}] \
    "y [join [lmap y $heights {format %.3f $y}]] um[expr {$off_pitch ? ", $off_pitch off the pitch" : ""}]"

  # SRAMs: each east of its partition, unturned, pins west on the M4
  # tracks, write pins level with the partition's
  set lane_master [[[block] findInst [lindex $lanes 0]] getMaster]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
      continue
    }
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set lane [string index [lindex [split $name /] 0] end]
    set lane_box [lindex $boxes $lane]
    set orient [$inst getOrient]
    check "$name orientation" [expr {$orient eq [dict get $target sram_orient]}] \
      "$orient, planned [dict get $target sram_orient]"
    if {[dict exists $target sram_gap]} {
      set gap [expr {$x0 - [lindex $lane_box 2]}]
      check "$name east of its partition" [expr {abs($gap - [dict get $target sram_gap]) < 0.0005}] \
        [format "x %.3f to %.3f um, %.3f um from the partition, planned %.3f um" $x0 $x1 $gap [dict get $target sram_gap]]
    } else {
      check "$name in the channel east of its partition" \
        [expr {$x0 >= [lindex $lane_box 2] && $x1 <= [lindex $lane_box 2] + $pitch - ([lindex $lane_box 2] - [lindex $lane_box 0])
               && [um [$box yMin]] >= [lindex $lane_box 1] && [um [$box yMax]] <= [lindex $lane_box 3]}] \
        [format "x %.3f to %.3f um" $x0 $x1]
    }
    set off_track 0
    set facing 0
    set signals 0
    set unlevel 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signals
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - 12) % 48 != 0} {
        incr off_track
      }
      if {[dict exists $target sram_pins] && [dict get $target sram_pins] eq "east"} {
        if {[$pin xMax] == [$box xMax]} {
          incr facing
        }
      } elseif {[$pin xMin] == [$box xMin]} {
        incr facing
      }
      if {[regexp {^(wdata|waddr|wen)_in(.*)$} [$mterm getName] -> kind bit]} {
        set lane_term [$lane_master findMTerm "ebuf_$kind$bit"]
        if {$lane_term eq "NULL"} {
          incr unlevel
          continue
        }
        set lane_pin [$lane_term getBBox]
        set lane_centre [expr {[dbu [lindex $lane_box 1]] + ([$lane_pin yMin] + [$lane_pin yMax]) / 2}]
        if {$lane_centre != $centre} {
          incr unlevel
        }
      }
    }
    set side [expr {[dict exists $target sram_pins] ? [dict get $target sram_pins] : "west"}]
    check "$name pins $side on the M4 tracks" [expr {$off_track == 0 && $facing == $signals}] \
      "$facing of $signals pins on the $side edge, $off_track off the tracks"
    if {![dict exists $target sram_pins]} {
      check "$name write pins level with the partition's" [expr {$unlevel == 0}] "$unlevel not level"
    }

    # No rows beside the SRAM, between it and its partition
    set beside 0
    foreach row [[block] getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]
          && [$row_box xMax] > [dbu [lindex $lane_box 2]] && [$row_box xMin] < [$box xMax]} {
        incr beside
      }
    }
    check "$name has no rows beside it" [expr {$beside == 0}] "$beside rows"
  }
  set sram_boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_name} {
      set box [$inst getBBox]
      lappend sram_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set column_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]

  # Keep-outs of the stack: the strip of port buffers under a soft
  # blockage, no rows under the blocks, and the rows split at the SRAM
  # column
  if {[dict exists $target west_strip]} {
    set core_x0 [um [[[block] getCoreArea] xMin]]
    lassign [lindex $sorted 0] lane_x0 stack_y0 lane_x1
    set stack_y1 [lindex [lindex $sorted end] 3]
    set strip [expr {$lane_x0 - $core_x0}]
    check "strip west of the partitions" [expr {abs($strip - [dict get $target west_strip]) < 0.0005}] \
      [format "%.3f um wide, planned %.3f um" $strip [dict get $target west_strip]]
    set covering 0
    foreach blockage [[block] getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && abs([um [$box xMin]] - $core_x0) < 0.0005 && abs([um [$box xMax]] - $lane_x0) < 0.0005
          && [um [$box yMin]] <= $stack_y0 + 0.0005 && [um [$box yMax]] >= $stack_y1 - 0.0005} {
        incr covering
      }
    }
    check "soft blockage over the strip" [expr {$covering > 0}] \
      "$covering of [llength [[block] getBlockages]] blockages cover it"

    set blocks [concat [lmap box $boxes {lrange $box 0 3}] $sram_boxes]
    set clear_x1 [expr {$column_x1 + [dict get $target column_gap]}]
    set column_y0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
    set column_y1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
    set under 0
    set crossing 0
    set west_rows 0
    set east_rows 0
    foreach row [[block] getRows] {
      set box [$row getBBox]
      set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      lassign $row_box x0 y0 x1 y1
      foreach block_box $blocks {
        if {[overlap $row_box $block_box] > 0} {
          incr under
          break
        }
      }
      if {$y1 <= $column_y0 || $y0 >= $column_y1} {
        continue
      }
      if {$x1 > $lane_x1 + 0.0005 && $x0 < $clear_x1 - 0.0005} {
        incr crossing
      } elseif {$x1 <= $lane_x1 + 0.0005} {
        incr west_rows
      } else {
        incr east_rows
      }
    }
    check "no rows under the partitions and SRAMs" [expr {$under == 0}] "$under rows"
    check "rows split at the SRAM column" [expr {$crossing == 0 && $west_rows > 0 && $east_rows > 0}] \
      [format "x %.3f to %.3f um clear; %d rows cross it, %d end west of it, %d start east of it" \
        $lane_x1 $clear_x1 $crossing $west_rows $east_rows]
  }

  # Pins of the stacked top: lanes west, samples east, the register
  # port and test pins north
  if {$stack eq "north"} {
    set count 0
    set unlevel 0
    set spans {}
    for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
      set lane_y [lindex [lindex $boxes $lane] 1]
      set heights {}
      foreach port [get_ports [list lane_clk$lane lane_rst_n$lane lane_data$lane*]] {
        set name [get_name $port]
        incr count
        lappend heights [pin_y $name]
        if {![regexp {^lane_(clk|rst_n|data)(\d+)(\[\d+\])?$} $name -> kind number bit] || $number != $lane} {
          incr unlevel
          continue
        }
        set mterm [$lane_master findMTerm lane_$kind$bit]
        if {$mterm eq "NULL" || [pin_edge $name] ne "west"} {
          incr unlevel
          continue
        }
        set box [$mterm getBBox]
        if {abs([pin_y $name] - $lane_y - [um [expr {([$box yMin] + [$box yMax]) / 2}]]) > 0.0005} {
          incr unlevel
        }
      }
      lappend spans [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
    }
    check "lane pins west, level with their partitions' pins" [expr {$count > 0 && $unlevel == 0}] \
      "$count pins, $unlevel not level"
    set overlapping 0
    for {set lane 1} {$lane < [llength $spans]} {incr lane} {
      if {[lindex [lindex $spans $lane] 0] <= [lindex [lindex $spans [expr {$lane - 1}]] 1]} {
        incr overlapping
      }
    }
    check "lanes in order from the south" [expr {$overlapping == 0}] \
      "[join [lmap span $spans {format "%.3f to %.3f" {*}$span}] {, }] um"

    check_order "east pins in order from the south" east [dict get $target east_order]

    set axi_wrong 0
    set axi_x {}
    foreach port [get_ports $axi_pins] {
      set name [get_name $port]
      lappend axi_x [pin_x $name]
      if {[pin_edge $name] ne "north" || [pin_x $name] < $column_x1} {
        incr axi_wrong
      }
    }
    check "register port north over the east column" [expr {$axi_wrong == 0}] \
      [format "east of %.3f um, %d elsewhere" $column_x1 $axi_wrong]
    set test_wrong 0
    foreach port [get_ports $test_pins] {
      set name [get_name $port]
      if {[pin_edge $name] ne "south" || [pin_x $name] < $column_x1} {
        incr test_wrong
      }
    }
    check "test ports south under the east column" [expr {$test_wrong == 0}] "$test_wrong elsewhere"

    set off_layer {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set edge [pin_edge $name]
      if {![dict exists $target pin_layers $edge] || [lindex [pin_box $name] 4] ni [dict get $target pin_layers $edge]} {
        lappend off_layer $name
      }
    }
    check "pin layers" [expr {[llength $off_layer] == 0}] \
      "[join [lmap {edge layers} [dict get $target pin_layers] {format "%s %s" $edge $layers}] {, }]; [llength $off_layer] elsewhere[expr {[llength $off_layer] ? ": [lrange $off_layer 0 4]" : ""}]"
  }

  # Pins of the top in a row
  if {$stack eq "east"} {
    set wrong 0
    set buffered 0
    for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
      set lane_box [lindex $boxes $lane]
      set inst [[block] findInst [lindex $lanes $lane]]
      foreach port [get_ports [list lane_clk$lane lane_rst_n$lane lane_data$lane*]] {
        set name [get_name $port]
        set x [pin_x $name]
        if {[pin_edge $name] ne "south" || $x < [lindex $lane_box 0] || $x > [lindex $lane_box 2]} {
          incr wrong
        }
      }
    }
    check "lane pins under their partitions" [expr {$wrong == 0}] "$wrong elsewhere"
    set east_x [lindex [lindex $sorted end] 2]
    set sample_wrong 0
    foreach port [get_ports {sample_data* sample_valid sysref}] {
      set name [get_name $port]
      if {[pin_edge $name] ne "south" || [pin_x $name] < $east_x} {
        incr sample_wrong
      }
    }
    check "sysref and sample pins south-east" [expr {$sample_wrong == 0}] "$sample_wrong elsewhere"
    set die_x [um [[[block] getDieArea] xMax]]
    set clock_offset [expr {abs([pin_x core_clk] - $die_x / 2)}]
    check "core clock north near the middle" [expr {[pin_edge core_clk] eq "north" && $clock_offset < 0.1 * $die_x}] \
      [format "%.1f um from the middle" $clock_offset]
    set axi_wrong 0
    foreach port [get_ports $axi_pins] {
      set name [get_name $port]
      if {[pin_edge $name] ne "north" || [pin_x $name] < [lindex [lindex $sorted end] 0]} {
        incr axi_wrong
      }
    }
    check "register port north at the east end" [expr {$axi_wrong == 0}] "$axi_wrong elsewhere"
    set test_wrong 0
    foreach port [get_ports $test_pins] {
      if {[pin_edge [get_name $port]] ne "north"} {
        incr test_wrong
      }
    }
    check "test ports north" [expr {$test_wrong == 0}] "$test_wrong elsewhere"
    set off_layer 0
    foreach bterm [[block] getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [lindex [pin_box [$bterm getName]] 4] ni [dict get $target pin_layers]} {
        incr off_layer
      }
    }
    check "pin layers" [expr {$off_layer == 0}] "[dict get $target pin_layers]; $off_layer elsewhere"
  }

  # Port buffers: one on each data bit and clock, in the rows under the
  # partitions or in the strip west of them
  set missing 0
  set misplaced 0
  foreach port [get_ports {lane_clk* lane_data*}] {
    set net [[[block] findBTerm [get_name $port]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer]} {
      incr missing
      continue
    }
    set box [[[lindex $loads 0] getInst] getBBox]
    if {$stack eq "east" && [um [$box yMax]] > [lindex [lindex $sorted 0] 1] + 0.001
        || $stack eq "north" && [um [$box xMax]] > [lindex [lindex $sorted 0] 0] + 0.001} {
      incr misplaced
    }
  }
  check "matched lane port buffers" [expr {$missing == 0 && $misplaced == 0}] \
    "$port_buffer on each data bit and clock; $missing missing, $misplaced [expr {$stack eq "east" ? "above the rows" : "outside the strip"}]"

  # Lane chains pass through to the partitions
  set broken 0
  for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
    foreach chain {0 1 2 3} {
      set port [expr {4 * $lane + 4 + $chain}]
      set front [list [[[block] findBTerm "$scan_in_port\[$port\]"] getNet]]
      set reaches 0
      for {set depth 0} {$depth < 8 && !$reaches} {incr depth} {
        set further {}
        foreach net $front {
          foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$cell getName] eq [lindex $lanes $lane] && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
              set reaches 1
            } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
              lappend further [[$cell findITerm Y] getNet]
            }
          }
        }
        set front $further
      }
      if {!$reaches} {
        incr broken
      }
    }
  }
  check "lane chains reach their partitions" [expr {$broken == 0}] "$broken broken"
}

if {$misses > 0} {
  puts "check: $level: $misses missed"
  exit 1
}
puts "check: $level: all met"
