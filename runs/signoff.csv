name,figure,value
trumpeter_bpu-1ghz-base,bench_cycles,40139
trumpeter_bpu-1ghz-base,bench_hit_block_interval,1
trumpeter_bpu-1ghz-base,bench_l2_resume_cycles,4
trumpeter_bpu-1ghz-base,bench_probe_interval,1
trumpeter_bpu-1ghz-base,bench_taken_block_interval,2
trumpeter_bpu-1ghz-base,bench_trained_block_rate_pct,97
trumpeter_bpu-1ghz-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-1ghz-base,cell_area_um2,6327.79
trumpeter_bpu-1ghz-base,core_area_um2,44403.6
trumpeter_bpu-1ghz-base,die_area_um2,46293.4
trumpeter_bpu-1ghz-base,excepted_endpoints,1518
trumpeter_bpu-1ghz-base,exceptions,16
trumpeter_bpu-1ghz-base,hold_slack_ns,0.009632
trumpeter_bpu-1ghz-base,max_delays_ns,1
trumpeter_bpu-1ghz-base,period_ns,1
trumpeter_bpu-1ghz-base,power_mw,86.7395
trumpeter_bpu-1ghz-base,setup_slack_ns,0.101363
trumpeter_bpu-1ghz-base,synth_cells,25105
trumpeter_bpu-1ghz-base,timed_endpoints,42916
trumpeter_bpu-1ghz-base,wire_length_um,477011
trumpeter_bpu-1ghz-strip,bench_cycles,40139
trumpeter_bpu-1ghz-strip,bench_hit_block_interval,1
trumpeter_bpu-1ghz-strip,bench_l2_resume_cycles,4
trumpeter_bpu-1ghz-strip,bench_probe_interval,1
trumpeter_bpu-1ghz-strip,bench_taken_block_interval,2
trumpeter_bpu-1ghz-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-1ghz-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-1ghz-strip,cell_area_um2,6432.64
trumpeter_bpu-1ghz-strip,core_area_um2,39581.8
trumpeter_bpu-1ghz-strip,die_area_um2,41393.4
trumpeter_bpu-1ghz-strip,excepted_endpoints,1518
trumpeter_bpu-1ghz-strip,exceptions,16
trumpeter_bpu-1ghz-strip,hold_slack_ns,0.009674
trumpeter_bpu-1ghz-strip,max_delays_ns,1
trumpeter_bpu-1ghz-strip,period_ns,1
trumpeter_bpu-1ghz-strip,power_mw,87.3101
trumpeter_bpu-1ghz-strip,setup_slack_ns,0.052029
trumpeter_bpu-1ghz-strip,synth_cells,25105
trumpeter_bpu-1ghz-strip,timed_endpoints,42916
trumpeter_bpu-1ghz-strip,wire_length_um,494417
trumpeter_bpu-base,bench_cycles,40053
trumpeter_bpu-base,bench_hit_block_interval,1
trumpeter_bpu-base,bench_l2_resume_cycles,4
trumpeter_bpu-base,bench_probe_interval,1
trumpeter_bpu-base,bench_taken_block_interval,2
trumpeter_bpu-base,bench_trained_block_rate_pct,97
trumpeter_bpu-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-base,cell_area_um2,6395.34
trumpeter_bpu-base,core_area_um2,44403.6
trumpeter_bpu-base,die_area_um2,46293.4
trumpeter_bpu-base,excepted_endpoints,1508
trumpeter_bpu-base,exceptions,16
trumpeter_bpu-base,hold_slack_ns,0.009694
trumpeter_bpu-base,max_delays_ns,1.111
trumpeter_bpu-base,period_ns,1.111
trumpeter_bpu-base,power_mw,78.3974
trumpeter_bpu-base,setup_slack_ns,0.106297
trumpeter_bpu-base,synth_cells,25198
trumpeter_bpu-base,timed_endpoints,42896
trumpeter_bpu-base,wire_length_um,479707
trumpeter_bpu-eco1-base,bench_cycles,40053
trumpeter_bpu-eco1-base,bench_hit_block_interval,1
trumpeter_bpu-eco1-base,bench_l2_resume_cycles,4
trumpeter_bpu-eco1-base,bench_probe_interval,1
trumpeter_bpu-eco1-base,bench_taken_block_interval,2
trumpeter_bpu-eco1-base,bench_trained_block_rate_pct,97
trumpeter_bpu-eco1-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-eco1-base,cell_area_um2,6399.35
trumpeter_bpu-eco1-base,core_area_um2,44403.6
trumpeter_bpu-eco1-base,die_area_um2,46293.4
trumpeter_bpu-eco1-base,eco_cells_changed,80
trumpeter_bpu-eco1-base,eco_nets_rerouted,238
trumpeter_bpu-eco1-base,excepted_endpoints,1518
trumpeter_bpu-eco1-base,exceptions,16
trumpeter_bpu-eco1-base,hold_slack_ns,0.009694
trumpeter_bpu-eco1-base,max_delays_ns,1.111
trumpeter_bpu-eco1-base,period_ns,1.111
trumpeter_bpu-eco1-base,power_mw,78.4091
trumpeter_bpu-eco1-base,setup_slack_ns,0.103915
trumpeter_bpu-eco1-base,synth_cells,25632
trumpeter_bpu-eco1-base,timed_endpoints,42916
trumpeter_bpu-eco1-base,wire_length_um,482414
trumpeter_bpu-eco1-strip,bench_cycles,40053
trumpeter_bpu-eco1-strip,bench_hit_block_interval,1
trumpeter_bpu-eco1-strip,bench_l2_resume_cycles,4
trumpeter_bpu-eco1-strip,bench_probe_interval,1
trumpeter_bpu-eco1-strip,bench_taken_block_interval,2
trumpeter_bpu-eco1-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-eco1-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-eco1-strip,cell_area_um2,6394.98
trumpeter_bpu-eco1-strip,core_area_um2,39581.8
trumpeter_bpu-eco1-strip,die_area_um2,41393.4
trumpeter_bpu-eco1-strip,eco_cells_changed,74
trumpeter_bpu-eco1-strip,eco_nets_rerouted,239
trumpeter_bpu-eco1-strip,excepted_endpoints,1518
trumpeter_bpu-eco1-strip,exceptions,16
trumpeter_bpu-eco1-strip,hold_slack_ns,0.009215
trumpeter_bpu-eco1-strip,max_delays_ns,1.111
trumpeter_bpu-eco1-strip,period_ns,1.111
trumpeter_bpu-eco1-strip,power_mw,78.3161
trumpeter_bpu-eco1-strip,setup_slack_ns,0.132407
trumpeter_bpu-eco1-strip,synth_cells,25632
trumpeter_bpu-eco1-strip,timed_endpoints,42916
trumpeter_bpu-eco1-strip,wire_length_um,494328
trumpeter_bpu-eco2-900mhz-base,bench_cycles,40053
trumpeter_bpu-eco2-900mhz-base,bench_hit_block_interval,1
trumpeter_bpu-eco2-900mhz-base,bench_l2_resume_cycles,4
trumpeter_bpu-eco2-900mhz-base,bench_probe_interval,1
trumpeter_bpu-eco2-900mhz-base,bench_taken_block_interval,2
trumpeter_bpu-eco2-900mhz-base,bench_trained_block_rate_pct,97
trumpeter_bpu-eco2-900mhz-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-eco2-900mhz-base,cell_area_um2,6476.63
trumpeter_bpu-eco2-900mhz-base,core_area_um2,44403.6
trumpeter_bpu-eco2-900mhz-base,die_area_um2,46293.4
trumpeter_bpu-eco2-900mhz-base,eco2_cells_changed,0
trumpeter_bpu-eco2-900mhz-base,eco2_nets_rerouted,42
trumpeter_bpu-eco2-900mhz-base,excepted_endpoints,1528
trumpeter_bpu-eco2-900mhz-base,exceptions,16
trumpeter_bpu-eco2-900mhz-base,hold_slack_ns,0.007361
trumpeter_bpu-eco2-900mhz-base,max_delays_ns,1.111
trumpeter_bpu-eco2-900mhz-base,period_ns,1.111
trumpeter_bpu-eco2-900mhz-base,power_mw,78.6012
trumpeter_bpu-eco2-900mhz-base,setup_slack_ns,0.175786
trumpeter_bpu-eco2-900mhz-base,synth_cells,25252
trumpeter_bpu-eco2-900mhz-base,timed_endpoints,43124
trumpeter_bpu-eco2-900mhz-base,wire_length_um,483321
trumpeter_bpu-eco2-900mhz-strip,bench_cycles,40053
trumpeter_bpu-eco2-900mhz-strip,bench_hit_block_interval,1
trumpeter_bpu-eco2-900mhz-strip,bench_l2_resume_cycles,4
trumpeter_bpu-eco2-900mhz-strip,bench_probe_interval,1
trumpeter_bpu-eco2-900mhz-strip,bench_taken_block_interval,2
trumpeter_bpu-eco2-900mhz-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-eco2-900mhz-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-eco2-900mhz-strip,cell_area_um2,6512.87
trumpeter_bpu-eco2-900mhz-strip,core_area_um2,39581.8
trumpeter_bpu-eco2-900mhz-strip,die_area_um2,41393.4
trumpeter_bpu-eco2-900mhz-strip,eco2_cells_changed,0
trumpeter_bpu-eco2-900mhz-strip,eco2_nets_rerouted,43
trumpeter_bpu-eco2-900mhz-strip,excepted_endpoints,1528
trumpeter_bpu-eco2-900mhz-strip,exceptions,16
trumpeter_bpu-eco2-900mhz-strip,hold_slack_ns,0.008692
trumpeter_bpu-eco2-900mhz-strip,max_delays_ns,1.111
trumpeter_bpu-eco2-900mhz-strip,period_ns,1.111
trumpeter_bpu-eco2-900mhz-strip,power_mw,79.035
trumpeter_bpu-eco2-900mhz-strip,setup_slack_ns,0.174805
trumpeter_bpu-eco2-900mhz-strip,synth_cells,25252
trumpeter_bpu-eco2-900mhz-strip,timed_endpoints,43100
trumpeter_bpu-eco2-900mhz-strip,wire_length_um,497353
trumpeter_bpu-eco2-base,bench_cycles,40139
trumpeter_bpu-eco2-base,bench_hit_block_interval,1
trumpeter_bpu-eco2-base,bench_l2_resume_cycles,4
trumpeter_bpu-eco2-base,bench_probe_interval,1
trumpeter_bpu-eco2-base,bench_taken_block_interval,2
trumpeter_bpu-eco2-base,bench_trained_block_rate_pct,97
trumpeter_bpu-eco2-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-eco2-base,cell_area_um2,6476.63
trumpeter_bpu-eco2-base,core_area_um2,44403.6
trumpeter_bpu-eco2-base,die_area_um2,46293.4
trumpeter_bpu-eco2-base,eco2_cells_changed,0
trumpeter_bpu-eco2-base,eco2_nets_rerouted,42
trumpeter_bpu-eco2-base,excepted_endpoints,1528
trumpeter_bpu-eco2-base,exceptions,16
trumpeter_bpu-eco2-base,hold_slack_ns,0.007361
trumpeter_bpu-eco2-base,max_delays_ns,1
trumpeter_bpu-eco2-base,period_ns,1
trumpeter_bpu-eco2-base,power_mw,87.0896
trumpeter_bpu-eco2-base,setup_slack_ns,0.064786
trumpeter_bpu-eco2-base,synth_cells,25252
trumpeter_bpu-eco2-base,timed_endpoints,43124
trumpeter_bpu-eco2-base,wire_length_um,483321
trumpeter_bpu-eco2-strip,bench_cycles,40139
trumpeter_bpu-eco2-strip,bench_hit_block_interval,1
trumpeter_bpu-eco2-strip,bench_l2_resume_cycles,4
trumpeter_bpu-eco2-strip,bench_probe_interval,1
trumpeter_bpu-eco2-strip,bench_taken_block_interval,2
trumpeter_bpu-eco2-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-eco2-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-eco2-strip,cell_area_um2,6512.87
trumpeter_bpu-eco2-strip,core_area_um2,39581.8
trumpeter_bpu-eco2-strip,die_area_um2,41393.4
trumpeter_bpu-eco2-strip,eco2_cells_changed,0
trumpeter_bpu-eco2-strip,eco2_nets_rerouted,43
trumpeter_bpu-eco2-strip,excepted_endpoints,1528
trumpeter_bpu-eco2-strip,exceptions,16
trumpeter_bpu-eco2-strip,hold_slack_ns,0.008692
trumpeter_bpu-eco2-strip,max_delays_ns,1
trumpeter_bpu-eco2-strip,period_ns,1
trumpeter_bpu-eco2-strip,power_mw,87.5699
trumpeter_bpu-eco2-strip,setup_slack_ns,0.063805
trumpeter_bpu-eco2-strip,synth_cells,25252
trumpeter_bpu-eco2-strip,timed_endpoints,43100
trumpeter_bpu-eco2-strip,wire_length_um,497353
trumpeter_bpu-lp-900mhz-base,bench_cycles,40053
trumpeter_bpu-lp-900mhz-base,bench_hit_block_interval,1
trumpeter_bpu-lp-900mhz-base,bench_l2_resume_cycles,4
trumpeter_bpu-lp-900mhz-base,bench_probe_interval,1
trumpeter_bpu-lp-900mhz-base,bench_taken_block_interval,2
trumpeter_bpu-lp-900mhz-base,bench_trained_block_rate_pct,97
trumpeter_bpu-lp-900mhz-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-lp-900mhz-base,cell_area_um2,6573.84
trumpeter_bpu-lp-900mhz-base,core_area_um2,44403.6
trumpeter_bpu-lp-900mhz-base,die_area_um2,46293.4
trumpeter_bpu-lp-900mhz-base,excepted_endpoints,1254
trumpeter_bpu-lp-900mhz-base,exceptions,16
trumpeter_bpu-lp-900mhz-base,hold_slack_ns,0.009488
trumpeter_bpu-lp-900mhz-base,max_delays_ns,1.111
trumpeter_bpu-lp-900mhz-base,period_ns,1.111
trumpeter_bpu-lp-900mhz-base,power_mw,57.3541
trumpeter_bpu-lp-900mhz-base,setup_slack_ns,0.173716
trumpeter_bpu-lp-900mhz-base,synth_cells,25382
trumpeter_bpu-lp-900mhz-base,timed_endpoints,43364
trumpeter_bpu-lp-900mhz-base,wire_length_um,484340
trumpeter_bpu-lp-900mhz-strip,bench_cycles,40053
trumpeter_bpu-lp-900mhz-strip,bench_hit_block_interval,1
trumpeter_bpu-lp-900mhz-strip,bench_l2_resume_cycles,4
trumpeter_bpu-lp-900mhz-strip,bench_probe_interval,1
trumpeter_bpu-lp-900mhz-strip,bench_taken_block_interval,2
trumpeter_bpu-lp-900mhz-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-lp-900mhz-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-lp-900mhz-strip,cell_area_um2,6530.72
trumpeter_bpu-lp-900mhz-strip,core_area_um2,39581.8
trumpeter_bpu-lp-900mhz-strip,die_area_um2,41393.4
trumpeter_bpu-lp-900mhz-strip,excepted_endpoints,1254
trumpeter_bpu-lp-900mhz-strip,exceptions,16
trumpeter_bpu-lp-900mhz-strip,hold_slack_ns,0.009241
trumpeter_bpu-lp-900mhz-strip,max_delays_ns,1.111
trumpeter_bpu-lp-900mhz-strip,period_ns,1.111
trumpeter_bpu-lp-900mhz-strip,power_mw,56.9779
trumpeter_bpu-lp-900mhz-strip,setup_slack_ns,0.162872
trumpeter_bpu-lp-900mhz-strip,synth_cells,25382
trumpeter_bpu-lp-900mhz-strip,timed_endpoints,43352
trumpeter_bpu-lp-900mhz-strip,wire_length_um,494878
trumpeter_bpu-lp-base,bench_cycles,40139
trumpeter_bpu-lp-base,bench_hit_block_interval,1
trumpeter_bpu-lp-base,bench_l2_resume_cycles,4
trumpeter_bpu-lp-base,bench_probe_interval,1
trumpeter_bpu-lp-base,bench_taken_block_interval,2
trumpeter_bpu-lp-base,bench_trained_block_rate_pct,97
trumpeter_bpu-lp-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-lp-base,cell_area_um2,6573.84
trumpeter_bpu-lp-base,core_area_um2,44403.6
trumpeter_bpu-lp-base,die_area_um2,46293.4
trumpeter_bpu-lp-base,excepted_endpoints,1254
trumpeter_bpu-lp-base,exceptions,16
trumpeter_bpu-lp-base,hold_slack_ns,0.009488
trumpeter_bpu-lp-base,max_delays_ns,1
trumpeter_bpu-lp-base,period_ns,1
trumpeter_bpu-lp-base,power_mw,63.4416
trumpeter_bpu-lp-base,setup_slack_ns,0.062716
trumpeter_bpu-lp-base,synth_cells,25382
trumpeter_bpu-lp-base,timed_endpoints,43364
trumpeter_bpu-lp-base,wire_length_um,484340
trumpeter_bpu-lp-strip,bench_cycles,40139
trumpeter_bpu-lp-strip,bench_hit_block_interval,1
trumpeter_bpu-lp-strip,bench_l2_resume_cycles,4
trumpeter_bpu-lp-strip,bench_probe_interval,1
trumpeter_bpu-lp-strip,bench_taken_block_interval,2
trumpeter_bpu-lp-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-lp-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-lp-strip,cell_area_um2,6530.72
trumpeter_bpu-lp-strip,core_area_um2,39581.8
trumpeter_bpu-lp-strip,die_area_um2,41393.4
trumpeter_bpu-lp-strip,excepted_endpoints,1254
trumpeter_bpu-lp-strip,exceptions,16
trumpeter_bpu-lp-strip,hold_slack_ns,0.009241
trumpeter_bpu-lp-strip,max_delays_ns,1
trumpeter_bpu-lp-strip,period_ns,1
trumpeter_bpu-lp-strip,power_mw,63.0221
trumpeter_bpu-lp-strip,setup_slack_ns,0.051872
trumpeter_bpu-lp-strip,synth_cells,25382
trumpeter_bpu-lp-strip,timed_endpoints,43352
trumpeter_bpu-lp-strip,wire_length_um,494878
trumpeter_bpu-spares-base,bench_cycles,40139
trumpeter_bpu-spares-base,bench_hit_block_interval,1
trumpeter_bpu-spares-base,bench_l2_resume_cycles,4
trumpeter_bpu-spares-base,bench_probe_interval,1
trumpeter_bpu-spares-base,bench_taken_block_interval,2
trumpeter_bpu-spares-base,bench_trained_block_rate_pct,97
trumpeter_bpu-spares-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-spares-base,cell_area_um2,6476.63
trumpeter_bpu-spares-base,core_area_um2,44403.6
trumpeter_bpu-spares-base,die_area_um2,46293.4
trumpeter_bpu-spares-base,excepted_endpoints,1518
trumpeter_bpu-spares-base,exceptions,16
trumpeter_bpu-spares-base,hold_slack_ns,0.007486
trumpeter_bpu-spares-base,max_delays_ns,1
trumpeter_bpu-spares-base,period_ns,1
trumpeter_bpu-spares-base,power_mw,87.089
trumpeter_bpu-spares-base,setup_slack_ns,0.065049
trumpeter_bpu-spares-base,synth_cells,25105
trumpeter_bpu-spares-base,timed_endpoints,43118
trumpeter_bpu-spares-base,wire_length_um,483021
trumpeter_bpu-spares-strip,bench_cycles,40139
trumpeter_bpu-spares-strip,bench_hit_block_interval,1
trumpeter_bpu-spares-strip,bench_l2_resume_cycles,4
trumpeter_bpu-spares-strip,bench_probe_interval,1
trumpeter_bpu-spares-strip,bench_taken_block_interval,2
trumpeter_bpu-spares-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-spares-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-spares-strip,cell_area_um2,6512.87
trumpeter_bpu-spares-strip,core_area_um2,39581.8
trumpeter_bpu-spares-strip,die_area_um2,41393.4
trumpeter_bpu-spares-strip,excepted_endpoints,1518
trumpeter_bpu-spares-strip,exceptions,16
trumpeter_bpu-spares-strip,hold_slack_ns,0.008692
trumpeter_bpu-spares-strip,max_delays_ns,1
trumpeter_bpu-spares-strip,period_ns,1
trumpeter_bpu-spares-strip,power_mw,87.5696
trumpeter_bpu-spares-strip,setup_slack_ns,0.065505
trumpeter_bpu-spares-strip,synth_cells,25105
trumpeter_bpu-spares-strip,timed_endpoints,43094
trumpeter_bpu-spares-strip,wire_length_um,496999
trumpeter_bpu-strip,bench_cycles,40053
trumpeter_bpu-strip,bench_hit_block_interval,1
trumpeter_bpu-strip,bench_l2_resume_cycles,4
trumpeter_bpu-strip,bench_probe_interval,1
trumpeter_bpu-strip,bench_taken_block_interval,2
trumpeter_bpu-strip,bench_trained_block_rate_pct,97
trumpeter_bpu-strip,bench_training_records_per_100_blocks,72
trumpeter_bpu-strip,cell_area_um2,6391.41
trumpeter_bpu-strip,core_area_um2,39581.8
trumpeter_bpu-strip,die_area_um2,41393.4
trumpeter_bpu-strip,excepted_endpoints,1508
trumpeter_bpu-strip,exceptions,16
trumpeter_bpu-strip,hold_slack_ns,0.009215
trumpeter_bpu-strip,max_delays_ns,1.111
trumpeter_bpu-strip,period_ns,1.111
trumpeter_bpu-strip,power_mw,78.3096
trumpeter_bpu-strip,setup_slack_ns,0.132466
trumpeter_bpu-strip,synth_cells,25198
trumpeter_bpu-strip,timed_endpoints,42896
trumpeter_bpu-strip,wire_length_um,491877
