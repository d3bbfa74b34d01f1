# Reset trees

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Split load pins in halves across their longer spread until each group
# holds at most size pins within a box of at most spread (half perimeter)
proc split_loads {loads size spread} {
  set placed {}
  foreach iterm $loads {
    lappend placed [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $size && $width + $height <= $spread)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap item [lsort -integer -index $axis $placed] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size $spread] \
                 [split_loads [lrange $sorted $half end] $size $spread]]
}

proc group_centre {loads} {
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $loads]
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Drive each group of loads from a buffer at its centre, and the groups'
# buffers again by the same rule, then put a strong buffer beside the
# driver. Every net of the tree is kept from repair.
proc build_reset_tree {net prefix} {
  global reset_leaf_cell reset_trunk_cell reset_group_size
  set loads [net_loads $net]
  set spread [dbu $::reset_group_spread]
  set cell $reset_leaf_cell
  set level 0
  set added 0
  set tree_nets {}
  while {[llength [split_loads $loads $reset_group_size $spread]] > 1} {
    set inputs {}
    set index 0
    foreach group [split_loads $loads $reset_group_size $spread] {
      set name ${prefix}_l${level}_$index
      set buffer [insert_buffer -buffer_cell $cell -location [group_centre $group] \
                    -load_pins [lmap iterm $group {sta::db_to_sta_pin $iterm}] \
                    -buffer_name $name -net_name $name]
      set inst [sta::sta_to_db_inst $buffer]
      lappend inputs [$inst findITerm A]
      lappend tree_nets [[$inst findITerm Y] getNet]
      incr added
      incr index
    }
    set loads $inputs
    set cell $reset_trunk_cell
    set spread inf
    incr level
  }
  if {$added == 0} {
    return 0
  }

  # Root beside the driver, or beside the pin of a net that a port drives
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set where [list [um [lindex [inst_centre [$driver getInst]] 0]] [um [lindex [inst_centre [$driver getInst]] 1]]]
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    set where [list [um $x] [um $y]]
  }
  set buffer [insert_buffer -buffer_cell $reset_trunk_cell -location $where \
                -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
                -buffer_name ${prefix}_root -net_name ${prefix}_root]
  set inst [sta::sta_to_db_inst $buffer]
  lappend tree_nets [[$inst findITerm Y] getNet]
  incr added
  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 1
  }
  return $added
}

# Nets that a reset synchronizer drives, directly or through inverters and
# buffers, and the buffers among them
proc reset_cone {start} {
  set queue [list $start]
  set nets {}
  set buffers {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {![is_buffer_or_inverter $load]} {
        continue
      }
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend buffers $load
      }
      set output [$load getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return [list $nets $buffers]
}

# Net that a root drives: a register's output, or a port's own net
proc root_net {kind source} {
  if {$kind eq "port"} {
    [$source getNet] setDoNotTouch 0
    return [$source getNet]
  }
  return [[$source getFirstOutput] getNet]
}

# Take out the buffers that synthesis and placement put on the nets of
# each reset root (a synchronizer's output, or a register that combines a
# reset), then build a tree on every one of them whose loads do not fit
# one group
proc build_reset_trees {} {
  global reset_group_size reset_roots
  set synchronizers {}
  foreach pattern $reset_roots {
    set found 0
    foreach inst [[block] getInsts] {
      if {[string match $pattern [plain_name [$inst getName]]]} {
        lappend synchronizers $inst
        incr found
      }
    }
    if {$found == 0} {
      error "flow: no reset root matches $pattern"
    }
  }
  set starts {}
  foreach inst $synchronizers {
    lappend starts [list [plain_name [$inst getName]] register $inst]
  }

  # Give the nets of the ports that the settings name trees of the same
  # kind, such as the scan enable, which reaches every scan flop
  if {[info exists ::tree_ports]} {
    foreach port $::tree_ports {
      lappend starts [list $port port [[block] findBTerm $port]]
    }
  }

  set total 0
  foreach entry $starts {
    lassign $entry root kind source
    set start [root_net $kind $source]
    lassign [reset_cone $start] nets buffers
    set removed [llength $buffers]
    if {$removed > 0} {
      remove_buffers {*}[lmap buffer $buffers {$buffer getName}]
    }
    set start [root_net $kind $source]
    lassign [reset_cone $start] nets buffers
    set built 0
    foreach net $nets {
      set loads [llength [net_loads $net]]
      if {$loads > 1 && [llength [split_loads [net_loads $net] $reset_group_size [dbu $::reset_group_spread]]] > 1} {
        set prefix reset_tree[format %02d $total]
        set added [build_reset_tree $net $prefix]
        puts "flow: reset tree $prefix on [plain_name [$net getName]] from $root,\
              $loads loads, $added buffers"
        incr total
        incr built
      }
    }
    puts "flow: $root drives [llength $nets] nets, $removed buffers were\
          taken out, $built trees built"
  }
  return $total
}
