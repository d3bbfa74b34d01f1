# Indialite-JRX top, scan shift mode

# Clocks, all at the shift rate
create_clock -name core_clk -period 10000.000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000.000 [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 10000.000 [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 300.000 [all_clocks]
set_clock_uncertainty -hold 8.000 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Test controls
# Hold scan shift and the reset bypass on, because the tester keeps both at 1 for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.000 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Scan chains 0 to 2 on core_clk, 3 on cfg_clk, 4K+4 to 4K+7 on lane_clkK
proc chain_ports {name first last} {
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports [get_ports "$name\[$chain\]"]
  }
  return $ports
}
set_input_delay {*}$core -max 3000.000 [chain_ports scan_in 0 2]
set_input_delay {*}$core -min 0.000 [chain_ports scan_in 0 2]
set_output_delay {*}$core -max 3000.000 [chain_ports scan_out 0 2]
set_output_delay {*}$core -min 0.000 [chain_ports scan_out 0 2]
set_input_delay {*}$cfg -max 3000.000 [chain_ports scan_in 3 3]
set_input_delay {*}$cfg -min 0.000 [chain_ports scan_in 3 3]
set_output_delay {*}$cfg -max 3000.000 [chain_ports scan_out 3 3]
set_output_delay {*}$cfg -min 0.000 [chain_ports scan_out 3 3]
foreach lane {0 1 2 3} {
  set first [expr {4 * $lane + 4}]
  set outside [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$outside -max 3000.000 [chain_ports scan_in $first [expr {$first + 3}]]
  set_input_delay {*}$outside -min 0.000 [chain_ports scan_in $first [expr {$first + 3}]]
  set_output_delay {*}$outside -max 3000.000 [chain_ports scan_out $first [expr {$first + 3}]]
  set_output_delay {*}$outside -min 0.000 [chain_ports scan_out $first [expr {$first + 3}]]
  set_input_delay {*}$outside -max 3000.000 [get_ports lane_data$lane*]
  set_input_delay {*}$outside -min 0.000 [get_ports lane_data$lane*]
}

# Lane data
# The capture flops take their scan input in shift, so their D pins capture nothing. Timing the pins here
# would ask for hold buffers against the partition's clock insertion, which would break the capture match.
set_false_path -from [get_ports lane_data*]

# SYSREF and sample bus
set_input_delay {*}$core -max 3000.000 [get_ports sysref]
set_input_delay {*}$core -min 0.000 [get_ports sysref]
set_output_delay {*}$core -max 3000.000 [get_ports {sample_data* sample_valid}]
set_output_delay {*}$core -min 0.000 [get_ports {sample_data* sample_valid}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$cfg -max 3000.000 $axi_inputs
set_input_delay {*}$cfg -min 0.000 $axi_inputs
set_output_delay {*}$cfg -max 3000.000 $axi_outputs
set_output_delay {*}$cfg -min 0.000 $axi_outputs

# Core and register resets, which test_mode hands straight to the clears
set_input_delay {*}$core -max 3000.000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.000 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 3000.000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0.000 [get_ports cfg_rst_n]

# Lane resets
# Each lane reset passes to its partition, which bounds it further, so it is bounded to the partition's pin.
set_max_delay 400.000 -ignore_clock_latency -to [get_pins u_lane*/lane_rst_n]
set_false_path -hold -to [get_pins u_lane*/lane_rst_n]

# Lane status and records into core_clk
# The synchronizers are no scan flops and keep sampling in shift, so the crossings keep their functional bound.
foreach lane {0 1 2 3} {
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}

# Lane configuration
# The partitions' enable synchronizers keep sampling in shift, so the crossings keep their functional bound.
# The bound is written between the clocks, since the flat netlist has no partition pins to end on.
set_max_delay 1000.000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks lane_clk*]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks lane_clk*]
