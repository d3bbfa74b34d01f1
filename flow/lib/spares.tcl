# Spare cells

# Cluster contents: kind, cell and count
set spare_kinds {
  sdfh  SDFHx1_ASAP7_75t_R      2
  dffr  DFFASRHQNx1_ASAP7_75t_R 1
  inv   INVx2_ASAP7_75t_R       2
  buf   BUFx4_ASAP7_75t_R       2
  nand  NAND2x1_ASAP7_75t_R     2
  nor   NOR2x1_ASAP7_75t_R      2
  aoi   AOI22x1_ASAP7_75t_R     1
  oai   OAI22x1_ASAP7_75t_R     1
  xor   XOR2x1_ASAP7_75t_R      1
  xnor  XNOR2x1_ASAP7_75t_R     1
  ao    AO22x1_ASAP7_75t_R      1
  tiehi TIEHIx1_ASAP7_75t_R     1
  tielo TIELOx1_ASAP7_75t_R     1
}

# Pins tied high; every other input is tied low, but for the scan pins
# of the scan flops, which join the chains
set spare_high_pins {RESETN SETN}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_spare {inst} {
  return [regexp {^spare\d+_} [$inst getName]]
}

# Registers whose clock pin is on a clock port's net, before the tree
proc ungated_registers {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![is_register $inst] || [is_spare $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$clock getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list $inst [$clock getNet]]
        break
      }
    }
  }
  return $found
}

# Clock net of the register nearest a site, leaving out some clocks, and
# within a distance if one is given
proc nearest_clock {registers x y skip {reach ""}} {
  set nearest ""
  set best 0
  foreach entry $registers {
    lassign $entry inst net
    if {$net in $skip} {
      continue
    }
    lassign [inst_centre $inst] rx ry
    set distance [expr {abs([dbu $x] - $rx) + abs([dbu $y] - $ry)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$reach ne "" && $best > $reach} {
    return ""
  }
  return $nearest
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  puts $channel ""
  close $channel
}

# Sites from the registers' places, by the cover of the specification
proc spare_sites {radius} {
  set registers {}
  foreach inst [[block] getInsts] {
    if {[is_register $inst] && ![is_spare $inst]} {
      lassign [inst_centre $inst] x y
      lappend registers [format "%.3f %.3f" [um $x] [um $y]]
    }
  }
  set blocked {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set folder $::build_dir/spares
  file mkdir $folder
  write_lines $folder/registers.txt $registers
  write_lines $folder/blocked.txt $blocked
  set output [exec python3 -B $::flow_dir/lib/spare_sites.py $folder/registers.txt $radius \
                --blocked $folder/blocked.txt 2>@1]
  set sites {}
  foreach line [split $output \n] {
    if {[string match spare_sites:* $line]} {
      puts "flow: $line"
    } elseif {[llength $line] == 2} {
      lappend sites $line
    } elseif {[string trim $line] ne ""} {
      error "flow: unreadable line from the spare cover: $line"
    }
  }
  return $sites
}

# Lay a cluster's cells out in three rows around its site, for the
# legalizer to settle
proc place_cluster {cells x y} {
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + 1}]
  set core [[block] getCoreArea]
  set left [expr {[dbu $x] - $row_width / 2}]
  set bottom [expr {[dbu $y] - $row_height}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $row_width))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - 3 * $row_height))}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]
  set cursor $left
  set row 0
  foreach inst $cells {
    if {$cursor - $left >= $row_width && $row < 2} {
      incr row
      set cursor $left
    }
    $inst setLocation $cursor [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
}

# Make the clusters: inputs tied through the cluster's own tie cells,
# outputs open, flop clocks on ungated clock nets and the scan flops'
# enables on the scan enable, for the chains to take them. Logic spares,
# tie cells and tie nets are kept from repair; the flops are left free for
# the tree builder.
proc insert_spares {radius} {
  global spare_kinds spare_high_pins
  set registers [ungated_registers]
  if {[llength $registers] == 0} {
    error "flow: no register on a clock port's net for the spare flops"
  }
  set sites [spare_sites $radius]
  set enable [[[block] findBTerm $::scan_enable] getNet]
  set cluster 0
  foreach site $sites {
    lassign $site x y
    set prefix spare[format %02d $cluster]
    set cells {}
    set logic {}
    foreach {kind cell count} $spare_kinds {
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "flow: no cell $cell for spare kind $kind"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create [block] $master ${prefix}_$kind$index]
        lappend cells $inst
        dict set logic $kind$index $inst
      }
    }
    set low [odb::dbNet_create [block] ${prefix}_low]
    set high [odb::dbNet_create [block] ${prefix}_high]
    [[dict get $logic tielo0] findITerm L] connect $low
    [[dict get $logic tiehi0] findITerm H] connect $high

    # Clock of the nearest ungated register, and for the second scan flop
    # the nearest other clock within reach, so that every clock domain
    # near the cluster has a spare flop
    set nearest [nearest_clock $registers $x $y {}]
    set second [nearest_clock $registers $x $y [list $nearest] [dbu $::spare_distance]]
    if {$second eq ""} {
      set second $nearest
    }

    foreach inst $cells {
      set kind [regsub {\d+$} [string range [$inst getName] [string length $prefix]+1 end] ""]
      if {$kind in {tiehi tielo}} {
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect [expr {[$inst getName] eq "${prefix}_sdfh1" ? $second : $nearest}]
        } elseif {$pin eq "SE"} {
          $iterm connect $enable
        } elseif {$pin eq "SI"} {
          continue
        } elseif {$pin in $spare_high_pins} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {![is_register $inst]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    place_cluster $cells $x $y
    puts [format "flow: %s at (%.3f, %.3f), flops on %s and %s" $prefix $x $y \
            [plain_name [$nearest getName]] [plain_name [$second getName]]]
    incr cluster
  }
  return $cluster
}
