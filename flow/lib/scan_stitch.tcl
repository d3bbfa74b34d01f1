# Scan chain stitching

proc scan_flops_of {clock} {
  set falling {}
  set rising {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] ne $clock} {
      continue
    }
    if {[string match SDFL* $master]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [list $falling $rising]
}

# Order cells in bands of rows, each band swept the other way
proc serpentine {insts} {
  set count [llength $insts]
  if {$count == 0} {
    return {}
  }
  set core [[block] getCoreArea]
  set bands [expr {max(1, int(sqrt($count) / 2))}]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order the flops of a clock by location, with each falling-edge flop
# right after the rising-edge flop nearest to it. That flop then feeds it
# over a short wire in its half cycle, where a scan-in port at the head of
# the chain would bring its input delay and a long wire.
proc chain_order {falling rising} {
  if {[llength $rising] == 0} {
    return [serpentine $falling]
  }
  set ordered [serpentine $rising]
  set followers {}
  foreach flop $falling {
    lassign [$flop getLocation] x y
    set nearest ""
    set best inf
    foreach other $ordered {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    dict lappend followers $nearest $flop
  }
  set result {}
  foreach flop $ordered {
    lappend result $flop
    if {[dict exists $followers $flop]} {
      lappend result {*}[dict get $followers $flop]
    }
  }
  return $result
}

proc falling_edge {flop} {
  return [string match SDFL* [[$flop getMaster] getName]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Hand an output port to a new driver. The port's old net, tied low in
# the RTL, loses its tie cell or buffers once nothing else reads it.
proc drive_port {name net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers > 0} {
      break
    }
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $next
  }
}

proc stitch_chains {} {
  set report ""
  foreach {clock spec} $::scan_chains {
    set ports [dict get $spec ports]
    lassign [scan_flops_of $clock] falling rising
    set flops [chain_order $falling $rising]
    set chains [llength $ports]
    set count [llength $flops]
    if {$count < $chains} {
      error "scan: $count flops on $clock for $chains chains"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      set port [lindex $ports $chain]
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      # Start no chain on a falling-edge flop: bring the chain's first
      # rising-edge flop ahead of it
      for {set index $first} {$index <= $last && [falling_edge [lindex $flops $index]]} {incr index} {}
      if {$index > $first && $index <= $last} {
        set flops [linsert [lreplace $flops $index $index] $first [lindex $flops $index]]
      }
      set previous [port_net "$::scan_in_port\[$port\]"]
      set notes ""
      for {set index $first} {$index <= $last} {incr index} {
        set flop [lindex $flops $index]
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
        if {[falling_edge $flop]} {
          append notes [format "          falling edge %s, flop %d, after %s\n" [plain_name [$flop getName]] \
            [expr {$index - $first + 1}] [plain_name [[lindex $flops [expr {$index - 1}]] getName]]]
        }
      }
      drive_port "$::scan_out_port\[$port\]" $previous
      append report [format "chain %2d  %-10s %6d flops  %s .. %s\n" $port $clock \
        [expr {$last - $first + 1}] \
        [plain_name [[lindex $flops $first] getName]] [plain_name [[lindex $flops $last] getName]]]
      append report $notes
    }
  }
  puts -nonewline $report
  write_report 3_scan_chains.txt $report
}
