# Power grid stage

source [file dirname [info script]]/common.tcl

open_stage 2_2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [level_file pdn.tcl]
pdngen

save_stage 2_floorplan
