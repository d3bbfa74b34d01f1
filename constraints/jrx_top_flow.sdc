# Indialite-JRX top, flow constraints

# Speed grade
# JRX_GRADE names the grade, base (1.0625 GHz) or fast (1.2 GHz). Its file beside this one gives the
# periods, the setup uncertainties and the lane data window; the rest holds at every grade.
if {![info exists ::env(JRX_GRADE)]} {
  error "JRX_GRADE is not set: name the speed grade, base or fast"
}
source [file join [file dirname [file normalize [info script]]] jrx_grade_$::env(JRX_GRADE).sdc]
set core_period $::jrx_grade(core_period)
set cfg_period $::jrx_grade(cfg_period)
set lane_period $::jrx_grade(lane_period)

# Core and register clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup $::jrx_grade(core_setup_uncertainty) [get_clocks core_clk]
set_clock_uncertainty -setup $::jrx_grade(cfg_setup_uncertainty) [get_clocks cfg_clk]

# Forwarded lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup $::jrx_grade(lane_setup_uncertainty) [get_clocks lane_clk*]
set_clock_uncertainty -hold 8.000 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Test mode
# test_mode only selects the reset bypass, whose paths exist in shift alone, so the flow holds it at 0.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.000 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Lane data, against the forwarded clock's pin
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_clk$lane -max [expr {$lane_period - $::jrx_grade(lane_window)}] [get_ports lane_data$lane*]
  set_input_delay -clock lane_clk$lane -min $::jrx_grade(lane_window) [get_ports lane_data$lane*]
}

# SYSREF
# The minimum delay is the shift mode's 0, so that hold repair covers both modes.
set_input_delay {*}$core -max 330.000 [get_ports sysref]
set_input_delay {*}$core -min 0.000 [get_ports sysref]

# Sample bus
set_output_delay {*}$core -max 380.000 [get_ports {sample_data* sample_valid}]
set_output_delay {*}$core -min 0.000 [get_ports {sample_data* sample_valid}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
# The minimum input delay is the shift mode's 0, so that hold repair covers both modes.
set_input_delay {*}$cfg -max 940.000 $axi_inputs
set_input_delay {*}$cfg -min 0.000 $axi_inputs
set_output_delay {*}$cfg -max 940.000 $axi_outputs
set_output_delay {*}$cfg -min 0.000 $axi_outputs

# Core and register resets
# Each reset keeps its functional bound, and a clocked minimum delay, so that hold repair covers its removal
# in shift, where the tester drives it.
set_input_delay {*}$core -max 0.000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.000 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_input_delay {*}$cfg -max 0.000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0.000 [get_ports cfg_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]

# Lane resets
# Each lane reset passes to its partition, whose own synchronizer releases it, so it is bounded to the
# partition's pin. The partition takes 600 ps more.
set_max_delay 400.000 -ignore_clock_latency -to [get_pins u_lane*/lane_rst_n]
set_false_path -hold -to [get_pins u_lane*/lane_rst_n]

# Lane status and records into core_clk
# The lane clocks are asynchronous to core_clk. Status, toggles and ebuf_waddr[0] pass jrx_sync, and the
# record data are held while their synchronized valid is 1, so one core cycle bounds every path.
foreach lane {0 1 2 3} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}

# Lane configuration
# cfg_enable and cfg_fec_mode cross into each partition, which synchronizes them. With the partition's
# 600 ps the two arrive within one lane cycle of each other.
# The bound is written between the clocks, since the flat netlist has no partition pins to end on.
set_max_delay 1000.000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks lane_clk*]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks lane_clk*]

# Scan chains at 30% of each clock's period
proc chain_ports {name first last} {
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports [get_ports "$name\[$chain\]"]
  }
  return $ports
}
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [chain_ports scan_in 0 2]
set_input_delay {*}$core -min 0.000 [chain_ports scan_in 0 2]
set_output_delay {*}$core -max [expr {0.3 * $core_period}] [chain_ports scan_out 0 2]
set_output_delay {*}$core -min 0.000 [chain_ports scan_out 0 2]
set_input_delay {*}$cfg -max [expr {0.3 * $cfg_period}] [chain_ports scan_in 3 3]
set_input_delay {*}$cfg -min 0.000 [chain_ports scan_in 3 3]
set_output_delay {*}$cfg -max [expr {0.3 * $cfg_period}] [chain_ports scan_out 3 3]
set_output_delay {*}$cfg -min 0.000 [chain_ports scan_out 3 3]
foreach lane {0 1 2 3} {
  set first [expr {4 * $lane + 4}]
  set outside [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$outside -max [expr {0.3 * $lane_period}] [chain_ports scan_in $first [expr {$first + 3}]]
  set_input_delay {*}$outside -min 0.000 [chain_ports scan_in $first [expr {$first + 3}]]
  set_output_delay {*}$outside -max [expr {0.3 * $lane_period}] [chain_ports scan_out $first [expr {$first + 3}]]
  set_output_delay {*}$outside -min 0.000 [chain_ports scan_out $first [expr {$first + 3}]]
}

# Scan enable
# scan_en stays free, so that the shift paths get their repair. It is static while the clocks run, so it
# gets a bound of one core cycle in place of a budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
