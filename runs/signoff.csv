name,figure,value
egs_port,bench_aging_interval_1_enq_rate_permille,481
egs_port,bench_aging_interval_1_window_end_ns,16426
egs_port,bench_aging_interval_1_window_start_ns,15405
egs_port,bench_aging_interval_3_enq_rate_permille,614
egs_port,bench_aging_interval_3_window_end_ns,18540
egs_port,bench_aging_interval_3_window_start_ns,16846
egs_port,bench_backlog_deq_rate_permille,742
egs_port,bench_backlog_window_end_ns,3544
egs_port,bench_backlog_window_start_ns,1851
egs_port,bench_counter_bank_enq_rate_permille,504
egs_port,bench_counter_bank_window_end_ns,2546
egs_port,bench_counter_bank_window_start_ns,853
egs_port,bench_cycles,4372
egs_port,bench_deq_rate_permille,666
egs_port,bench_empty_latency_cycles,10
egs_port,bench_enq_rate_permille,666
egs_port,bench_stall2_rate_permille,666
egs_port,bench_stall2_window_end_ns,4260
egs_port,bench_stall2_window_start_ns,2566
egs_port,bench_stall3_rate_permille,666
egs_port,bench_stall3_window_end_ns,6666
egs_port,bench_stall3_window_start_ns,4972
egs_port,bench_workload_window_end_ns,4878
egs_port,bench_workload_window_start_ns,1505
egs_port,cell_area_um2,4274.45
egs_port,core_area_um2,12658.7
egs_port,die_area_um2,13151.4
egs_port,excepted_endpoints,0
egs_port,exceptions,3
egs_port,hold_slack_ns,0.01323
egs_port,period_ns,1.12
egs_port,power_mw,14.6157
egs_port,setup_slack_ns,0.012455
egs_port,synth_cells,22531
egs_port,timed_endpoints,36129
egs_port,wire_length_um,169123
