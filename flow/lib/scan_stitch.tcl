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
    # Falling-edge flops go first, so that each flop shifts once a cycle
    set flops [concat [serpentine $falling] [serpentine $rising]]
    set chains [llength $ports]
    set count [llength $flops]
    if {$count < $chains} {
      error "scan: $count flops on $clock for $chains chains"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      set port [lindex $ports $chain]
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set previous [port_net "$::scan_in_port\[$port\]"]
      for {set index $first} {$index <= $last} {incr index} {
        set flop [lindex $flops $index]
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
      }
      drive_port "$::scan_out_port\[$port\]" $previous
      append report [format "chain %2d  %-10s %6d flops  %s .. %s\n" $port $clock \
        [expr {$last - $first + 1}] \
        [plain_name [[lindex $flops $first] getName]] [plain_name [[lindex $flops $last] getName]]]
    }
  }
  puts -nonewline $report
  write_report 3_scan_chains.txt $report
}
