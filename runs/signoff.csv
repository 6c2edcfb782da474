name,figure,value
egs_port,bench_aging_interval_1_enq_rate_permille,666
egs_port,bench_aging_interval_1_window_end_ns,21934
egs_port,bench_aging_interval_1_window_start_ns,20240
egs_port,bench_aging_interval_3_enq_rate_permille,666
egs_port,bench_aging_interval_3_window_end_ns,24047
egs_port,bench_aging_interval_3_window_start_ns,22354
egs_port,bench_aging_interval_5_full_load_enq_rate_permille,774
egs_port,bench_aging_interval_5_window_end_ns,25220
egs_port,bench_aging_interval_5_window_start_ns,24198
egs_port,bench_backlog_deq_rate_permille,747
egs_port,bench_backlog_window_end_ns,3635
egs_port,bench_backlog_window_start_ns,1942
egs_port,bench_counter_bank_enq_rate_permille,506
egs_port,bench_counter_bank_window_end_ns,2546
egs_port,bench_counter_bank_window_start_ns,853
egs_port,bench_credit_latency_cycles,5
egs_port,bench_cycles,4372
egs_port,bench_deq_rate_permille,666
egs_port,bench_empty_latency_cycles,10
egs_port,bench_enq_rate_permille,666
egs_port,bench_lone_bucket_sent,64
egs_port,bench_stall2_rate_permille,666
egs_port,bench_stall2_window_end_ns,4260
egs_port,bench_stall2_window_start_ns,2566
egs_port,bench_stall3_rate_permille,666
egs_port,bench_stall3_window_end_ns,6666
egs_port,bench_stall3_window_start_ns,4972
egs_port,bench_workload_window_end_ns,4878
egs_port,bench_workload_window_start_ns,1505
egs_port,cell_area_um2,4445.75
egs_port,core_area_um2,12706.3
egs_port,die_area_um2,13198
egs_port,excepted_endpoints,0
egs_port,exceptions,3
egs_port,hold_slack_ns,0.015985
egs_port,period_ns,1.12
egs_port,power_mw,14.7347
egs_port,setup_slack_ns,0.080487
egs_port,synth_cells,23131
egs_port,timed_endpoints,38013
egs_port,wire_length_um,179708
egs_port_1000,bench_aging_interval_1_enq_rate_permille,666
egs_port_1000,bench_aging_interval_1_window_end_ns,19893
egs_port_1000,bench_aging_interval_1_window_start_ns,18381
egs_port_1000,bench_aging_interval_3_enq_rate_permille,666
egs_port_1000,bench_aging_interval_3_window_end_ns,21786
egs_port_1000,bench_aging_interval_3_window_start_ns,20274
egs_port_1000,bench_aging_interval_5_full_load_enq_rate_permille,777
egs_port_1000,bench_aging_interval_5_window_end_ns,22839
egs_port_1000,bench_aging_interval_5_window_start_ns,21927
egs_port_1000,bench_backlog_deq_rate_permille,762
egs_port_1000,bench_backlog_window_end_ns,3300
egs_port_1000,bench_backlog_window_start_ns,1788
egs_port_1000,bench_counter_bank_enq_rate_permille,506
egs_port_1000,bench_counter_bank_window_end_ns,2283
egs_port_1000,bench_counter_bank_window_start_ns,771
egs_port_1000,bench_credit_latency_cycles,5
egs_port_1000,bench_cycles,4431
egs_port_1000,bench_deq_rate_permille,666
egs_port_1000,bench_empty_latency_cycles,10
egs_port_1000,bench_enq_rate_permille,666
egs_port_1000,bench_lone_bucket_sent,63
egs_port_1000,bench_stall2_rate_permille,666
egs_port_1000,bench_stall2_window_end_ns,3864
egs_port_1000,bench_stall2_window_start_ns,2352
egs_port_1000,bench_stall3_rate_permille,666
egs_port_1000,bench_stall3_window_end_ns,6015
egs_port_1000,bench_stall3_window_start_ns,4503
egs_port_1000,bench_workload_window_end_ns,4413
egs_port_1000,bench_workload_window_start_ns,1401
egs_port_1000,cell_area_um2,4445.75
egs_port_1000,core_area_um2,12706.3
egs_port_1000,die_area_um2,13198
egs_port_1000,excepted_endpoints,0
egs_port_1000,exceptions,3
egs_port_1000,hold_slack_ns,0.015985
egs_port_1000,period_ns,1
egs_port_1000,power_mw,16.4145
egs_port_1000,setup_slack_ns,0.020486
egs_port_1000,synth_cells,23131
egs_port_1000,timed_endpoints,38013
egs_port_1000,wire_length_um,179708
egs_port_aging_floor,bench_aging_interval_1_enq_rate_permille,666
egs_port_aging_floor,bench_aging_interval_1_window_end_ns,21934
egs_port_aging_floor,bench_aging_interval_1_window_start_ns,20240
egs_port_aging_floor,bench_aging_interval_3_enq_rate_permille,666
egs_port_aging_floor,bench_aging_interval_3_window_end_ns,24047
egs_port_aging_floor,bench_aging_interval_3_window_start_ns,22354
egs_port_aging_floor,bench_aging_interval_5_full_load_enq_rate_permille,736
egs_port_aging_floor,bench_aging_interval_5_window_end_ns,25220
egs_port_aging_floor,bench_aging_interval_5_window_start_ns,24198
egs_port_aging_floor,bench_backlog_deq_rate_permille,738
egs_port_aging_floor,bench_backlog_window_end_ns,3635
egs_port_aging_floor,bench_backlog_window_start_ns,1942
egs_port_aging_floor,bench_counter_bank_enq_rate_permille,504
egs_port_aging_floor,bench_counter_bank_window_end_ns,2546
egs_port_aging_floor,bench_counter_bank_window_start_ns,853
egs_port_aging_floor,bench_credit_latency_cycles,5
egs_port_aging_floor,bench_cycles,4372
egs_port_aging_floor,bench_deq_rate_permille,666
egs_port_aging_floor,bench_empty_latency_cycles,10
egs_port_aging_floor,bench_enq_rate_permille,666
egs_port_aging_floor,bench_lone_bucket_sent,62
egs_port_aging_floor,bench_stall2_rate_permille,666
egs_port_aging_floor,bench_stall2_window_end_ns,4260
egs_port_aging_floor,bench_stall2_window_start_ns,2566
egs_port_aging_floor,bench_stall3_rate_permille,666
egs_port_aging_floor,bench_stall3_window_end_ns,6666
egs_port_aging_floor,bench_stall3_window_start_ns,4972
egs_port_aging_floor,bench_workload_window_end_ns,4878
egs_port_aging_floor,bench_workload_window_start_ns,1505
egs_port_aging_floor,cell_area_um2,4286.02
egs_port_aging_floor,core_area_um2,12658.7
egs_port_aging_floor,die_area_um2,13149.5
egs_port_aging_floor,excepted_endpoints,0
egs_port_aging_floor,exceptions,3
egs_port_aging_floor,hold_slack_ns,0.017436
egs_port_aging_floor,period_ns,1.12
egs_port_aging_floor,power_mw,14.6333
egs_port_aging_floor,setup_slack_ns,0.032745
egs_port_aging_floor,synth_cells,22394
egs_port_aging_floor,timed_endpoints,36129
egs_port_aging_floor,wire_length_um,174660
egs_top,bench_aging_interval_1_enq_rate_permille,666
egs_top,bench_aging_interval_1_window_end_ns,21934
egs_top,bench_aging_interval_1_window_start_ns,20240
egs_top,bench_aging_interval_3_enq_rate_permille,666
egs_top,bench_aging_interval_3_window_end_ns,24047
egs_top,bench_aging_interval_3_window_start_ns,22354
egs_top,bench_aging_interval_5_full_load_enq_rate_permille,774
egs_top,bench_aging_interval_5_window_end_ns,25220
egs_top,bench_aging_interval_5_window_start_ns,24198
egs_top,bench_backlog_deq_rate_permille,747
egs_top,bench_backlog_window_end_ns,3635
egs_top,bench_backlog_window_start_ns,1942
egs_top,bench_counter_bank_enq_rate_permille,506
egs_top,bench_counter_bank_window_end_ns,2546
egs_top,bench_counter_bank_window_start_ns,853
egs_top,bench_credit_latency_cycles,5
egs_top,bench_cycles,4372
egs_top,bench_deq_rate_permille,666
egs_top,bench_empty_latency_cycles,10
egs_top,bench_enq_rate_permille,666
egs_top,bench_lone_bucket_sent,64
egs_top,bench_stall2_rate_permille,666
egs_top,bench_stall2_window_end_ns,4260
egs_top,bench_stall2_window_start_ns,2566
egs_top,bench_stall3_rate_permille,666
egs_top,bench_stall3_window_end_ns,6666
egs_top,bench_stall3_window_start_ns,4972
egs_top,bench_workload_window_end_ns,4878
egs_top,bench_workload_window_start_ns,1505
egs_top,cell_area_um2,5897.42
egs_top,core_area_um2,78979.3
egs_top,die_area_um2,80207.3
egs_top,excepted_endpoints,1272
egs_top,exceptions,36
egs_top,hold_slack_ns,0.020734
egs_top,max_delays_ns,1.12
egs_top,period_ns,1.12
egs_top,power_mw,110.262
egs_top,setup_slack_ns,0.12891
egs_top,synth_cells,25491
egs_top,timed_endpoints,39585
egs_top,wire_length_um,540789
egs_top_1000,bench_aging_interval_1_enq_rate_permille,666
egs_top_1000,bench_aging_interval_1_window_end_ns,19893
egs_top_1000,bench_aging_interval_1_window_start_ns,18381
egs_top_1000,bench_aging_interval_3_enq_rate_permille,666
egs_top_1000,bench_aging_interval_3_window_end_ns,21786
egs_top_1000,bench_aging_interval_3_window_start_ns,20274
egs_top_1000,bench_aging_interval_5_full_load_enq_rate_permille,777
egs_top_1000,bench_aging_interval_5_window_end_ns,22839
egs_top_1000,bench_aging_interval_5_window_start_ns,21927
egs_top_1000,bench_backlog_deq_rate_permille,762
egs_top_1000,bench_backlog_window_end_ns,3300
egs_top_1000,bench_backlog_window_start_ns,1788
egs_top_1000,bench_counter_bank_enq_rate_permille,506
egs_top_1000,bench_counter_bank_window_end_ns,2283
egs_top_1000,bench_counter_bank_window_start_ns,771
egs_top_1000,bench_credit_latency_cycles,5
egs_top_1000,bench_cycles,4431
egs_top_1000,bench_deq_rate_permille,666
egs_top_1000,bench_empty_latency_cycles,10
egs_top_1000,bench_enq_rate_permille,666
egs_top_1000,bench_lone_bucket_sent,63
egs_top_1000,bench_stall2_rate_permille,666
egs_top_1000,bench_stall2_window_end_ns,3864
egs_top_1000,bench_stall2_window_start_ns,2352
egs_top_1000,bench_stall3_rate_permille,666
egs_top_1000,bench_stall3_window_end_ns,6015
egs_top_1000,bench_stall3_window_start_ns,4503
egs_top_1000,bench_workload_window_end_ns,4413
egs_top_1000,bench_workload_window_start_ns,1401
egs_top_1000,cell_area_um2,5897.42
egs_top_1000,core_area_um2,78979.3
egs_top_1000,die_area_um2,80207.3
egs_top_1000,excepted_endpoints,1272
egs_top_1000,exceptions,36
egs_top_1000,hold_slack_ns,0.020734
egs_top_1000,max_delays_ns,1
egs_top_1000,period_ns,1
egs_top_1000,power_mw,123.072
egs_top_1000,setup_slack_ns,0.00891
egs_top_1000,synth_cells,25491
egs_top_1000,timed_endpoints,39585
egs_top_1000,wire_length_um,540789
egs_top_aging_floor,bench_aging_interval_1_enq_rate_permille,666
egs_top_aging_floor,bench_aging_interval_1_window_end_ns,21934
egs_top_aging_floor,bench_aging_interval_1_window_start_ns,20240
egs_top_aging_floor,bench_aging_interval_3_enq_rate_permille,666
egs_top_aging_floor,bench_aging_interval_3_window_end_ns,24047
egs_top_aging_floor,bench_aging_interval_3_window_start_ns,22354
egs_top_aging_floor,bench_aging_interval_5_full_load_enq_rate_permille,736
egs_top_aging_floor,bench_aging_interval_5_window_end_ns,25220
egs_top_aging_floor,bench_aging_interval_5_window_start_ns,24198
egs_top_aging_floor,bench_backlog_deq_rate_permille,738
egs_top_aging_floor,bench_backlog_window_end_ns,3635
egs_top_aging_floor,bench_backlog_window_start_ns,1942
egs_top_aging_floor,bench_counter_bank_enq_rate_permille,504
egs_top_aging_floor,bench_counter_bank_window_end_ns,2546
egs_top_aging_floor,bench_counter_bank_window_start_ns,853
egs_top_aging_floor,bench_credit_latency_cycles,5
egs_top_aging_floor,bench_cycles,4372
egs_top_aging_floor,bench_deq_rate_permille,666
egs_top_aging_floor,bench_empty_latency_cycles,10
egs_top_aging_floor,bench_enq_rate_permille,666
egs_top_aging_floor,bench_lone_bucket_sent,62
egs_top_aging_floor,bench_stall2_rate_permille,666
egs_top_aging_floor,bench_stall2_window_end_ns,4260
egs_top_aging_floor,bench_stall2_window_start_ns,2566
egs_top_aging_floor,bench_stall3_rate_permille,666
egs_top_aging_floor,bench_stall3_window_end_ns,6666
egs_top_aging_floor,bench_stall3_window_start_ns,4972
egs_top_aging_floor,bench_workload_window_end_ns,4878
egs_top_aging_floor,bench_workload_window_start_ns,1505
egs_top_aging_floor,cell_area_um2,6187.04
egs_top_aging_floor,core_area_um2,78979.3
egs_top_aging_floor,die_area_um2,80207.3
egs_top_aging_floor,excepted_endpoints,1260
egs_top_aging_floor,exceptions,36
egs_top_aging_floor,hold_slack_ns,0.024907
egs_top_aging_floor,max_delays_ns,1.12
egs_top_aging_floor,period_ns,1.12
egs_top_aging_floor,power_mw,109.988
egs_top_aging_floor,setup_slack_ns,0.042173
egs_top_aging_floor,synth_cells,24252
egs_top_aging_floor,timed_endpoints,39303
egs_top_aging_floor,wire_length_um,561195
