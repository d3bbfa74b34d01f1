# Lane partition, functional mode

# Lane clock
create_clock -name lane_clk -period 2509.804 [get_ports lane_clk]
set_clock_uncertainty -setup 75.294 [get_clocks lane_clk]
set_clock_uncertainty -hold 8.000 [get_clocks lane_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan shift and the reset bypass off, because functional mode runs with both at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# Lane reset
# The reset is asynchronous and released by the lane's reset synchronizer, so it gets a bound in place of a budget.
set_max_delay 600.000 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Configuration
# cfg_enable crosses from cfg_clk into a two-flop synchronizer, and cfg_fec_mode is taken only while the
# synchronized enable is 0. A bound of 600 ps here and 1000 ps at the top keeps the two within one lane cycle.
set_max_delay 600.000 -ignore_clock_latency -from [get_ports {cfg_enable cfg_fec_mode}]
set_false_path -hold -from [get_ports {cfg_enable cfg_fec_mode}]

# Scan chains at 30% of the clock period
set_input_delay {*}$lane -max 752.941 [get_ports scan_in*]
set_input_delay {*}$lane -min 0.000 [get_ports scan_in*]
set_output_delay {*}$lane -max 752.941 [get_ports scan_out*]
set_output_delay {*}$lane -min 0.000 [get_ports scan_out*]
