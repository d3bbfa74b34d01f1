# Lane partition, flow constraints

# Lane clock
create_clock -name lane_clk -period 2509.804 [get_ports lane_clk]
set_clock_uncertainty -setup 75.294 [get_clocks lane_clk]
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
set_input_delay -clock lane_clk -max 2084.804 [get_ports lane_data*]
set_input_delay -clock lane_clk -min 425.000 [get_ports lane_data*]

# Buffer write port
set_output_delay {*}$lane -max 1200.000 [get_ports {ebuf_wen ebuf_waddr* ebuf_wdata*}]
set_output_delay {*}$lane -min -60.000 [get_ports {ebuf_wen ebuf_waddr* ebuf_wdata*}]

# Status and correction records
set_output_delay {*}$lane -max 2000.000 [get_ports {sts_* corr_*}]
set_output_delay {*}$lane -min 0.000 [get_ports {sts_* corr_*}]

# Scan chains at 30% of the clock period
set_input_delay {*}$lane -max 752.941 [get_ports scan_in*]
set_input_delay {*}$lane -min 0.000 [get_ports scan_in*]
set_output_delay {*}$lane -max 752.941 [get_ports scan_out*]
set_output_delay {*}$lane -min 0.000 [get_ports scan_out*]

# Scan enable
# scan_en stays free, so that the shift paths get their repair. It is static while the clock runs, so it
# gets a bound of one cycle in place of a budget.
set_max_delay 2509.804 -ignore_clock_latency -from [get_ports scan_en]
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
