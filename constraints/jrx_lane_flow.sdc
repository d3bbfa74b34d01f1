# Lane partition, flow constraints

# Speed grade
# JRX_GRADE names the grade, base (1.0625 GHz) or fast (1.2 GHz). Its file beside this one gives the
# period, the setup uncertainty and the lane data window; the rest holds at every grade.
if {![info exists ::env(JRX_GRADE)]} {
  error "JRX_GRADE is not set: name the speed grade, base or fast"
}
source [file join [file dirname [file normalize [info script]]] jrx_grade_$::env(JRX_GRADE).sdc]
set lane_period $::jrx_grade(lane_period)

# Lane clock
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup $::jrx_grade(lane_setup_uncertainty) [get_clocks lane_clk]
set_clock_uncertainty -hold 8.000 [get_clocks lane_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
# test_mode only selects the reset bypass, whose paths exist in shift alone, so the flow holds it at 0.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# Leave the drivers out while the timing views are written (set ::timing_views 1), because the
# view writer counts the clock port's driving cell into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.000 [all_outputs]

source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]

# Lane data, against the forwarded clock's pin
# The top's wiring to the partition's pins takes 25 ps of the window either side.
set window [expr {$::jrx_grade(lane_window) - 25.0}]
set_input_delay -clock lane_clk -max [expr {$lane_period - $window}] [get_ports lane_data*]
set_input_delay -clock lane_clk -min $window [get_ports lane_data*]

# Buffer write port
set_output_delay {*}$lane -max 1200.000 [get_ports {ebuf_wen ebuf_waddr* ebuf_wdata*}]
set_output_delay {*}$lane -min -60.000 [get_ports {ebuf_wen ebuf_waddr* ebuf_wdata*}]

# Status and correction records
# They cross to core_clk at the top within one core cycle. The partition takes half of it, from its clock
# pin to its output pins, and leaves the top the other half for its wires and the synchronizer's setup.
set_output_delay {*}$lane -max [expr {$lane_period - 0.5 * $::jrx_grade(core_period)}] [get_ports {sts_* corr_*}]
set_output_delay {*}$lane -min 0.000 [get_ports {sts_* corr_*}]

# Scan chains at 30% of the clock period
set_input_delay {*}$lane -max [expr {0.3 * $lane_period}] [get_ports scan_in*]
set_input_delay {*}$lane -min 0.000 [get_ports scan_in*]
set_output_delay {*}$lane -max [expr {0.3 * $lane_period}] [get_ports scan_out*]
set_output_delay {*}$lane -min 0.000 [get_ports scan_out*]

# Scan enable
# scan_en stays free, so that the shift paths get their repair. It is static while the clock runs, so it
# gets a bound of one cycle in place of a budget.
set_max_delay $lane_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Lane reset
# The reset keeps its functional bound, and a clocked minimum delay, so that hold repair covers its removal
# in shift, where the tester drives it.
set_input_delay {*}$lane -max 0.000 [get_ports lane_rst_n]
set_input_delay {*}$lane -min 0.000 [get_ports lane_rst_n]
set_max_delay 600.000 -ignore_clock_latency -from [get_ports lane_rst_n]

# Configuration
# cfg_enable crosses from cfg_clk into a two-flop synchronizer, and cfg_fec_mode is taken only while the
# synchronized enable is 0. A bound of 600 ps here and 1000 ps at the top keeps the two within one lane cycle.
set_max_delay 600.000 -ignore_clock_latency -from [get_ports {cfg_enable cfg_fec_mode}]
set_false_path -hold -from [get_ports {cfg_enable cfg_fec_mode}]
