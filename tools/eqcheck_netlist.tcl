# Placed netlist for the equivalence check

set platform $::env(EQ_PLATFORM)
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/$::env(EQ_SRAM).lef

# Read the placement and write its cells and nets
read_def $::env(EQ_DEF)
write_verilog $::env(EQ_NETLIST)
puts "eqcheck: wrote [file tail $::env(EQ_NETLIST)] from [file tail $::env(EQ_DEF)]"
