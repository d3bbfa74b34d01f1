# Synthesis

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 4]

# Read libraries, standard cells first for the units
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
  read_liberty $lib
}
read_lef [setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register of the RTL, stored as written, so that the
# register check and the equivalence checker pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
# Optimize across module borders, but group the cells by module, so that
# the flat netlist names each gate after its module and the floorplan
# can take the modules' areas
set_keep_hierarchy -all -across

# Read the design
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
read_sdc -read_dir [setting SYNTH_SDC_DIR [file dirname [setting SYNTH_SDC]]] [setting SYNTH_SDC]

# Keep the inner stages where asked, which guide the equivalence checker
set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

# Write netlist and reports
write_netlist -flat -paths $out
write_register_record $reports/synth_registers.tsv
report_results         > $reports/synth_results.txt
report_cell_usage      > $reports/synth_cells.txt
report_estimate        > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
