name,figure,value
kantele_csd,bench_commit_latency_cycles,25
kantele_csd,bench_symbol_latency_cycles,133
kantele_csd,bench_throughput_words_per_cycle,1
kantele_csd,cell_area_um2,4812.17
kantele_csd,core_area_um2,121982
kantele_csd,die_area_um2,121982
kantele_csd,excepted_endpoints,408
kantele_csd,exceptions,17
kantele_csd,hold_slack_ns,0.015663
kantele_csd,max_delays_ns,10.941
kantele_csd,period_ns,0.941
kantele_csd,power_mw,521.276
kantele_csd,setup_slack_ns,0.000761
kantele_csd,synth_cells,23457
kantele_csd,timed_endpoints,25969
kantele_csd,wire_length_um,308910
subcarrier_partition,bench_commit_latency_cycles,25
subcarrier_partition,bench_symbol_latency_cycles,133
subcarrier_partition,bench_throughput_words_per_cycle,1
subcarrier_partition,cell_area_um2,3868.1
subcarrier_partition,core_area_um2,9775.63
subcarrier_partition,die_area_um2,10253
subcarrier_partition,excepted_endpoints,0
subcarrier_partition,exceptions,4
subcarrier_partition,hold_slack_ns,0.010853
subcarrier_partition,period_ns,0.941
subcarrier_partition,power_mw,62.0349
subcarrier_partition,setup_slack_ns,0.021777
subcarrier_partition,synth_cells,20999
subcarrier_partition,timed_endpoints,22358
subcarrier_partition,wire_length_um,151287
