name,figure,value
jrx_lane,bench_cycles,34828
jrx_lane,bench_sample_bits_per_cycle,96
jrx_lane,bench_window_end_ns,32779.7
jrx_lane,bench_window_start_ns,4544.5
jrx_lane,cell_area_um2,1246.97
jrx_lane,core_area_um2,1873.24
jrx_lane,die_area_um2,1959.55
jrx_lane,excepted_endpoints,14
jrx_lane,exceptions,10
jrx_lane,hold_slack_ns,0.012365
jrx_lane,max_delays_ns,0.6
jrx_lane,period_ns,2.5098
jrx_lane,power_mw,1.82818
jrx_lane,setup_slack_ns,0.229851
jrx_lane,synth_cells,5904
jrx_lane,timed_endpoints,7823
jrx_lane,wire_length_um,25542.4
jrx_lane-emb_loss3,bench_cycles,34828
jrx_lane-emb_loss3,bench_sample_bits_per_cycle,96
jrx_lane-emb_loss3,bench_window_end_ns,32779.7
jrx_lane-emb_loss3,bench_window_start_ns,4544.5
jrx_lane-emb_loss3,cell_area_um2,1245.57
jrx_lane-emb_loss3,core_area_um2,1873.24
jrx_lane-emb_loss3,die_area_um2,1959.55
jrx_lane-emb_loss3,excepted_endpoints,14
jrx_lane-emb_loss3,exceptions,10
jrx_lane-emb_loss3,hold_slack_ns,0.011291
jrx_lane-emb_loss3,max_delays_ns,0.6
jrx_lane-emb_loss3,period_ns,2.5098
jrx_lane-emb_loss3,power_mw,1.8371
jrx_lane-emb_loss3,setup_slack_ns,0.24541
jrx_lane-emb_loss3,synth_cells,5928
jrx_lane-emb_loss3,timed_endpoints,7825
jrx_lane-emb_loss3,wire_length_um,25625.1
jrx_lane_deep,bench_cycles,34828
jrx_lane_deep,bench_deep_crc_latency_cycles,277
jrx_lane_deep,bench_deep_crc_skew_blocks,95
jrx_lane_deep,bench_deep_crc_skew_cycles,254
jrx_lane_deep,bench_deep_fec_latency_cycles,394
jrx_lane_deep,bench_deep_fec_skew_blocks,80
jrx_lane_deep,bench_deep_fec_skew_cycles,213
jrx_lane_deep,bench_sample_bits_per_cycle,96
jrx_lane_deep,bench_window_end_ns,32779.7
jrx_lane_deep,bench_window_start_ns,4544.5
jrx_lane_deep,cell_area_um2,1294
jrx_lane_deep,core_area_um2,1924.33
jrx_lane_deep,die_area_um2,2012.04
jrx_lane_deep,excepted_endpoints,14
jrx_lane_deep,exceptions,10
jrx_lane_deep,hold_slack_ns,0.008496
jrx_lane_deep,max_delays_ns,0.6
jrx_lane_deep,period_ns,2.5098
jrx_lane_deep,power_mw,1.86676
jrx_lane_deep,setup_slack_ns,0.236206
jrx_lane_deep,synth_cells,6045
jrx_lane_deep,timed_endpoints,8097
jrx_lane_deep,wire_length_um,25761.8
jrx_lane_deep_fast,bench_cycles,34828
jrx_lane_deep_fast,bench_deep_crc_latency_cycles,277
jrx_lane_deep_fast,bench_deep_crc_skew_blocks,95
jrx_lane_deep_fast,bench_deep_crc_skew_cycles,254
jrx_lane_deep_fast,bench_deep_fec_latency_cycles,394
jrx_lane_deep_fast,bench_deep_fec_skew_blocks,80
jrx_lane_deep_fast,bench_deep_fec_skew_cycles,213
jrx_lane_deep_fast,bench_sample_bits_per_cycle,96
jrx_lane_deep_fast,bench_window_end_ns,32779.7
jrx_lane_deep_fast,bench_window_start_ns,4544.5
jrx_lane_deep_fast,cell_area_um2,1294
jrx_lane_deep_fast,core_area_um2,1924.33
jrx_lane_deep_fast,die_area_um2,2012.04
jrx_lane_deep_fast,excepted_endpoints,14
jrx_lane_deep_fast,exceptions,10
jrx_lane_deep_fast,hold_slack_ns,0.008496
jrx_lane_deep_fast,max_delays_ns,0.6
jrx_lane_deep_fast,period_ns,2.22222
jrx_lane_deep_fast,power_mw,2.10816
jrx_lane_deep_fast,setup_slack_ns,0.190912
jrx_lane_deep_fast,synth_cells,6045
jrx_lane_deep_fast,timed_endpoints,8097
jrx_lane_deep_fast,wire_length_um,25761.8
jrx_lane_fast,bench_cycles,34828
jrx_lane_fast,bench_sample_bits_per_cycle,96
jrx_lane_fast,bench_window_end_ns,32779.7
jrx_lane_fast,bench_window_start_ns,4544.5
jrx_lane_fast,cell_area_um2,1246.97
jrx_lane_fast,core_area_um2,1873.24
jrx_lane_fast,die_area_um2,1959.55
jrx_lane_fast,excepted_endpoints,14
jrx_lane_fast,exceptions,10
jrx_lane_fast,hold_slack_ns,0.012365
jrx_lane_fast,max_delays_ns,0.6
jrx_lane_fast,period_ns,2.22222
jrx_lane_fast,power_mw,2.0646
jrx_lane_fast,setup_slack_ns,0.184556
jrx_lane_fast,synth_cells,5904
jrx_lane_fast,timed_endpoints,7823
jrx_lane_fast,wire_length_um,25542.4
jrx_lane_west,bench_cycles,34828
jrx_lane_west,bench_sample_bits_per_cycle,96
jrx_lane_west,bench_window_end_ns,32779.7
jrx_lane_west,bench_window_start_ns,4544.5
jrx_lane_west,cell_area_um2,1245.22
jrx_lane_west,core_area_um2,1870.67
jrx_lane_west,die_area_um2,1970.28
jrx_lane_west,excepted_endpoints,14
jrx_lane_west,exceptions,10
jrx_lane_west,hold_slack_ns,0.00826
jrx_lane_west,max_delays_ns,0.6
jrx_lane_west,period_ns,2.5098
jrx_lane_west,power_mw,1.82544
jrx_lane_west,setup_slack_ns,0.238146
jrx_lane_west,synth_cells,5904
jrx_lane_west,timed_endpoints,7827
jrx_lane_west,wire_length_um,24840.5
jrx_lane_west_fast,bench_cycles,34828
jrx_lane_west_fast,bench_sample_bits_per_cycle,96
jrx_lane_west_fast,bench_window_end_ns,32779.7
jrx_lane_west_fast,bench_window_start_ns,4544.5
jrx_lane_west_fast,cell_area_um2,1245.22
jrx_lane_west_fast,core_area_um2,1870.67
jrx_lane_west_fast,die_area_um2,1970.28
jrx_lane_west_fast,excepted_endpoints,14
jrx_lane_west_fast,exceptions,10
jrx_lane_west_fast,hold_slack_ns,0.00826
jrx_lane_west_fast,max_delays_ns,0.6
jrx_lane_west_fast,period_ns,2.22222
jrx_lane_west_fast,power_mw,2.06151
jrx_lane_west_fast,setup_slack_ns,0.192851
jrx_lane_west_fast,synth_cells,5904
jrx_lane_west_fast,timed_endpoints,7827
jrx_lane_west_fast,wire_length_um,24840.5
jrx_top,bench_cycles,34828
jrx_top,bench_sample_bits_per_cycle,96
jrx_top,bench_window_end_ns,32779.7
jrx_top,bench_window_start_ns,4544.5
jrx_top,cell_area_um2,1446.47
jrx_top,core_area_um2,11915.7
jrx_top,die_area_um2,12163.7
jrx_top,excepted_endpoints,1508
jrx_top,exceptions,21
jrx_top,hold_slack_ns,0.008332
jrx_top,max_delays_ns,4.22353
jrx_top,period_ns,0.941176
jrx_top,power_mw,28.1382
jrx_top,setup_slack_ns,0.067295
jrx_top,synth_cells,6058
jrx_top,timed_endpoints,8184
jrx_top,wire_length_um,72090.1
jrx_top-emb_loss3,bench_cycles,34828
jrx_top-emb_loss3,bench_sample_bits_per_cycle,96
jrx_top-emb_loss3,bench_window_end_ns,32779.7
jrx_top-emb_loss3,bench_window_start_ns,4544.5
jrx_top-emb_loss3,cell_area_um2,1473.16
jrx_top-emb_loss3,core_area_um2,11915.7
jrx_top-emb_loss3,die_area_um2,12163.7
jrx_top-emb_loss3,excepted_endpoints,1508
jrx_top-emb_loss3,exceptions,21
jrx_top-emb_loss3,hold_slack_ns,0.009802
jrx_top-emb_loss3,max_delays_ns,4.22353
jrx_top-emb_loss3,period_ns,0.941176
jrx_top-emb_loss3,power_mw,28.0424
jrx_top-emb_loss3,setup_slack_ns,0.026844
jrx_top-emb_loss3,synth_cells,6085
jrx_top-emb_loss3,timed_endpoints,8196
jrx_top-emb_loss3,wire_length_um,76620.4
jrx_top-fec_fail_any,bench_cycles,34828
jrx_top-fec_fail_any,bench_sample_bits_per_cycle,96
jrx_top-fec_fail_any,bench_window_end_ns,32779.7
jrx_top-fec_fail_any,bench_window_start_ns,4544.5
jrx_top-fec_fail_any,cell_area_um2,1473.16
jrx_top-fec_fail_any,core_area_um2,11915.7
jrx_top-fec_fail_any,die_area_um2,12163.7
jrx_top-fec_fail_any,excepted_endpoints,1508
jrx_top-fec_fail_any,exceptions,21
jrx_top-fec_fail_any,hold_slack_ns,0.009466
jrx_top-fec_fail_any,max_delays_ns,4.22353
jrx_top-fec_fail_any,period_ns,0.941176
jrx_top-fec_fail_any,power_mw,28.042
jrx_top-fec_fail_any,setup_slack_ns,0.02673
jrx_top-fec_fail_any,synth_cells,6085
jrx_top-fec_fail_any,timed_endpoints,8200
jrx_top-fec_fail_any,wire_length_um,76895.7
jrx_top_deep,bench_cycles,34828
jrx_top_deep,bench_deep_crc_latency_cycles,277
jrx_top_deep,bench_deep_crc_skew_blocks,95
jrx_top_deep,bench_deep_crc_skew_cycles,254
jrx_top_deep,bench_deep_fec_latency_cycles,394
jrx_top_deep,bench_deep_fec_skew_blocks,80
jrx_top_deep,bench_deep_fec_skew_cycles,213
jrx_top_deep,bench_sample_bits_per_cycle,96
jrx_top_deep,bench_window_end_ns,32779.7
jrx_top_deep,bench_window_start_ns,4544.5
jrx_top_deep,cell_area_um2,1468.31
jrx_top_deep,core_area_um2,12500.6
jrx_top_deep,die_area_um2,12754.7
jrx_top_deep,excepted_endpoints,1540
jrx_top_deep,exceptions,21
jrx_top_deep,hold_slack_ns,0.010467
jrx_top_deep,max_delays_ns,4.22353
jrx_top_deep,period_ns,0.941176
jrx_top_deep,power_mw,29.8484
jrx_top_deep,setup_slack_ns,0.080489
jrx_top_deep,synth_cells,6250
jrx_top_deep,timed_endpoints,8292
jrx_top_deep,wire_length_um,71663.3
jrx_top_deep_fast,bench_cycles,34828
jrx_top_deep_fast,bench_deep_crc_latency_cycles,277
jrx_top_deep_fast,bench_deep_crc_skew_blocks,95
jrx_top_deep_fast,bench_deep_crc_skew_cycles,254
jrx_top_deep_fast,bench_deep_fec_latency_cycles,394
jrx_top_deep_fast,bench_deep_fec_skew_blocks,80
jrx_top_deep_fast,bench_deep_fec_skew_cycles,213
jrx_top_deep_fast,bench_sample_bits_per_cycle,96
jrx_top_deep_fast,bench_window_end_ns,32779.7
jrx_top_deep_fast,bench_window_start_ns,4544.5
jrx_top_deep_fast,cell_area_um2,1468.31
jrx_top_deep_fast,core_area_um2,12500.6
jrx_top_deep_fast,die_area_um2,12754.7
jrx_top_deep_fast,excepted_endpoints,1540
jrx_top_deep_fast,exceptions,21
jrx_top_deep_fast,hold_slack_ns,0.010467
jrx_top_deep_fast,max_delays_ns,4.84118
jrx_top_deep_fast,period_ns,0.833333
jrx_top_deep_fast,power_mw,32.401
jrx_top_deep_fast,setup_slack_ns,0.029038
jrx_top_deep_fast,synth_cells,6250
jrx_top_deep_fast,timed_endpoints,8292
jrx_top_deep_fast,wire_length_um,71663.3
jrx_top_fast,bench_cycles,34828
jrx_top_fast,bench_sample_bits_per_cycle,96
jrx_top_fast,bench_window_end_ns,32779.7
jrx_top_fast,bench_window_start_ns,4544.5
jrx_top_fast,cell_area_um2,1446.47
jrx_top_fast,core_area_um2,11915.7
jrx_top_fast,die_area_um2,12163.7
jrx_top_fast,excepted_endpoints,1508
jrx_top_fast,exceptions,21
jrx_top_fast,hold_slack_ns,0.008332
jrx_top_fast,max_delays_ns,4.84118
jrx_top_fast,period_ns,0.833333
jrx_top_fast,power_mw,30.6761
jrx_top_fast,setup_slack_ns,0.016608
jrx_top_fast,synth_cells,6058
jrx_top_fast,timed_endpoints,8184
jrx_top_fast,wire_length_um,72090.1
jrx_top_west,bench_cycles,34828
jrx_top_west,bench_sample_bits_per_cycle,96
jrx_top_west,bench_window_end_ns,32779.7
jrx_top_west,bench_window_start_ns,4544.5
jrx_top_west,cell_area_um2,1364.05
jrx_top_west,core_area_um2,11978.3
jrx_top_west,die_area_um2,12190.9
jrx_top_west,excepted_endpoints,1508
jrx_top_west,exceptions,21
jrx_top_west,hold_slack_ns,0.010543
jrx_top_west,max_delays_ns,4.22353
jrx_top_west,period_ns,0.941176
jrx_top_west,power_mw,27.4143
jrx_top_west,setup_slack_ns,0.081773
jrx_top_west,synth_cells,6058
jrx_top_west,timed_endpoints,8160
jrx_top_west,wire_length_um,45784.3
jrx_top_west_fast,bench_cycles,34828
jrx_top_west_fast,bench_sample_bits_per_cycle,96
jrx_top_west_fast,bench_window_end_ns,32779.7
jrx_top_west_fast,bench_window_start_ns,4544.5
jrx_top_west_fast,cell_area_um2,1364.05
jrx_top_west_fast,core_area_um2,11978.3
jrx_top_west_fast,die_area_um2,12190.9
jrx_top_west_fast,excepted_endpoints,1508
jrx_top_west_fast,exceptions,21
jrx_top_west_fast,hold_slack_ns,0.010543
jrx_top_west_fast,max_delays_ns,4.84118
jrx_top_west_fast,period_ns,0.833333
jrx_top_west_fast,power_mw,29.859
jrx_top_west_fast,setup_slack_ns,0.031087
jrx_top_west_fast,synth_cells,6058
jrx_top_west_fast,timed_endpoints,8160
jrx_top_west_fast,wire_length_um,45784.3
