name,figure,value
trumpeter_bpu-base,bench_cycles,40053
trumpeter_bpu-base,bench_hit_block_interval,1
trumpeter_bpu-base,bench_l2_resume_cycles,4
trumpeter_bpu-base,bench_probe_interval,1
trumpeter_bpu-base,bench_taken_block_interval,2
trumpeter_bpu-base,bench_trained_block_rate_pct,97
trumpeter_bpu-base,bench_training_records_per_100_blocks,72
trumpeter_bpu-base,cell_area_um2,6415.1
trumpeter_bpu-base,core_area_um2,44403.6
trumpeter_bpu-base,die_area_um2,46293.4
trumpeter_bpu-base,excepted_endpoints,1706
trumpeter_bpu-base,exceptions,16
trumpeter_bpu-base,hold_slack_ns,0.008954
trumpeter_bpu-base,max_delays_ns,1.111
trumpeter_bpu-base,period_ns,1.111
trumpeter_bpu-base,power_mw,78.8708
trumpeter_bpu-base,setup_slack_ns,0.14294
trumpeter_bpu-base,synth_cells,25323
trumpeter_bpu-base,timed_endpoints,42896
trumpeter_bpu-base,wire_length_um,466713
