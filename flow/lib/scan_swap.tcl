# Scan flop swap

source [file dirname [info script]]/common.tcl

open_stage 2_1_floorplan

set enable_net [[[block] findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "scan: no net on port $scan_enable"
}

# Replace each flop that has a scan twin, keeping its name and nets;
# scan-in pins stay open until the chains are stitched after placement.
set swapped 0
set kept {}
set foreign {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  if {[excluded_from_scan $name]} {
    lappend kept $name
    continue
  }
  if {![dict exists $scan_chains [clock_source [$inst findITerm CLK]]]} {
    lappend foreign $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

# Count the flops that stay out of the chains
set plain 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain
  }
}

set summary ""
append summary [format "scan flops swapped          %6d\n" $swapped]
append summary [format "synchronizer stages kept     %6d\n" [llength $kept]]
append summary [format "flops on clocks without scan %6d\n" [llength $foreign]]
append summary [format "flops and latches left plain %6d\n" $plain]
puts -nonewline $summary
write_report 2_scan_swap.txt $summary

save_stage 2_2_scan
