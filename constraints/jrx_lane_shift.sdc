# Lane partition, scan shift mode

# Lane clock
create_clock -name lane_clk -period 10000.000 [get_ports lane_clk]
set_clock_uncertainty -setup 300.000 [get_clocks lane_clk]
set_clock_uncertainty -hold 8.000 [get_clocks lane_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan shift and the reset bypass on, because the tester keeps both at 1 for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.000 [all_outputs]

source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]

# Scan chains
set_input_delay {*}$lane -max 3000.000 [get_ports scan_in*]
set_input_delay {*}$lane -min 0.000 [get_ports scan_in*]
set_output_delay {*}$lane -max 3000.000 [get_ports scan_out*]
set_output_delay {*}$lane -min 0.000 [get_ports scan_out*]

# Functional ports
set_input_delay {*}$lane -max 3000.000 [get_ports lane_data*]
set_input_delay {*}$lane -min 0.000 [get_ports lane_data*]
set_output_delay {*}$lane -max 3000.000 [get_ports {sts_* ebuf_* corr_*}]
set_output_delay {*}$lane -min 0.000 [get_ports {sts_* ebuf_* corr_*}]

# Lane reset, which test_mode hands straight to the clears
set_input_delay {*}$lane -max 3000.000 [get_ports lane_rst_n]
set_input_delay {*}$lane -min 0.000 [get_ports lane_rst_n]

# Configuration
# The enable synchronizer is no scan flop and still samples cfg_enable in shift, so the crossing keeps its bound.
set_max_delay 600.000 -ignore_clock_latency -from [get_ports {cfg_enable cfg_fec_mode}]
set_false_path -hold -from [get_ports {cfg_enable cfg_fec_mode}]
