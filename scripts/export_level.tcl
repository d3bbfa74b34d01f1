# Netlist and estimated parasitics of a placed level

set check_name export
source [file dirname [info script]]/check_common.tcl

set database [input_file CHECK_DB]
set sdc [input_file CHECK_SDC]
set netlist [flow_env CHECK_NETLIST_OUT]
set spef [flow_env CHECK_SPEF_OUT]
file mkdir [file dirname $netlist] [file dirname $spef]

say "reading $database"
read_layouts
read_views slow
must "reading $database" {read_db $database}

# Estimate the clock nets too, tree or not, so that the checks time them
say "estimating parasitics from the placement"
must "reading $sdc" {read_sdc $sdc}
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $spef

write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $netlist
foreach file [list $netlist $spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "nothing written to $file"
  }
}
say "wrote $netlist and $spef"
