# Flop moved from its pin

source [file dirname [info script]]/../flow/lib/common.tcl
source $flow_dir/lib/port_buffers.tcl

set port     [flow_env FAULT_PORT]
set distance [flow_env FAULT_DISTANCE]
set database [flow_env CHECK_DB]
set output   [flow_env FAULT_DB_OUT]

read_layouts
read_db $database
set bterm [[block] findBTerm $port]
if {$bterm eq "NULL"} {
  puts "fault: cannot run: no port $port in $database"
  exit 2
}

# Find the flop: the register that drives an output port, or the one
# whose D an input port reaches, through buffers alone
set net [$bterm getNet]
set flop ""
for {set depth 0} {$depth < 32 && $net ne "NULL" && $flop eq ""} {incr depth} {
  set next "NULL"
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cell [[$net getFirstOutput] getInst]
    if {[[$cell getMaster] isSequential]} {
      set flop $cell
    } elseif {[is_buffer_cell [$cell getMaster]]} {
      set next [[$cell findITerm A] getNet]
    }
  } else {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        set flop $cell
      } elseif {[is_buffer_cell [$cell getMaster]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$cell findITerm Y] getNet]
      }
    }
  }
  set net $next
}
if {$flop eq ""} {
  puts "fault: cannot run: no flop reaches $port through buffers"
  exit 2
}

# Move it away from the pin's edge, towards the middle of the die
lassign [$bterm getFirstPinLocation] found pin_x pin_y
set die [[block] getDieArea]
set gaps [list [expr {$pin_y - [$die yMin]}] {0 1} [expr {[$die yMax] - $pin_y}] {0 -1} \
              [expr {$pin_x - [$die xMin]}] {1 0} [expr {[$die xMax] - $pin_x}] {-1 0}]
set nearest [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
lassign $nearest step_x step_y
lassign [$flop getLocation] x y
set moved_x [expr {$x + $step_x * [dbu $distance]}]
set moved_y [expr {$y + $step_y * [dbu $distance]}]
$flop setLocation $moved_x $moved_y
puts [format "fault: %s of %s moved %g um from (%.3f, %.3f) to (%.3f, %.3f) um" [plain_name [$flop getName]] $port \
  $distance [um $x] [um $y] [um $moved_x] [um $moved_y]]

write_db $output
puts "fault: wrote $output"
