# Port buffers

proc is_buffer_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# Find the ports whose net meets anything but buffers and inverters. Ports
# tied to a constant cell are left out, as are the ports of the skip list,
# which other steps buffer.
proc bare_ports {skip} {
  set bare {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [name_matches $name $skip]} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 0} {
      continue
    }
    if {[llength $cells] == 1 && [string match TIE* [[[lindex $cells 0] getMaster] getName]]} {
      continue
    }
    set met_logic [expr {[llength [$net getBTerms]] > 1}]
    foreach cell $cells {
      if {[[$cell getMaster] isBlock] || ![is_buffer_cell [$cell getMaster]]} {
        set met_logic 1
      }
    }
    if {$met_logic} {
      lappend bare $bterm
    }
  }
  return $bare
}

# Put a buffer between each bare port and its logic, near the port, and
# keep it from repair, which would otherwise take it out again
proc buffer_bare_ports {cell skip} {
  set core [[block] getCoreArea]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set added {INPUT 0 OUTPUT 0}
  foreach bterm [bare_ports $skip] {
    set name [$bterm getName]
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $row_height)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    set base "[string map {[ _ ] {}} $name]_port"
    set where [list [um $x] [um $y]]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location $where \
                    -buffer_name $base -net_name $base]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports [string map {[ \\[ ] \\]} $name]] -location $where \
                    -buffer_name $base -net_name $base]
    }
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    dict incr added [$bterm getIoType]
  }
  puts "flow: port buffers on [dict get $added INPUT] inputs and [dict get $added OUTPUT] outputs"
  set left [lmap bterm [bare_ports $skip] {$bterm getName}]
  if {[llength $left] > 0} {
    error "flow: ports still meet logic: $left"
  }
}
