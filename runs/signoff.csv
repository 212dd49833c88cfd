name,figure,value
kantele_csd,bench_commit_latency_cycles,25
kantele_csd,bench_symbol_latency_cycles,133
kantele_csd,bench_throughput_words_per_cycle,1
kantele_csd,cell_area_um2,3601.99
kantele_csd,core_area_um2,123154
kantele_csd,die_area_um2,123154
kantele_csd,excepted_endpoints,408
kantele_csd,exceptions,17
kantele_csd,hold_slack_ns,0.007702
kantele_csd,max_delays_ns,10.941
kantele_csd,period_ns,0.941
kantele_csd,power_mw,520.862
kantele_csd,setup_slack_ns,0.00021
kantele_csd,synth_cells,15869
kantele_csd,timed_endpoints,22495
kantele_csd,wire_length_um,259709
subcarrier_partition,bench_commit_latency_cycles,25
subcarrier_partition,bench_symbol_latency_cycles,133
subcarrier_partition,bench_throughput_words_per_cycle,1
subcarrier_partition,cell_area_um2,3880.03
subcarrier_partition,core_area_um2,9877.19
subcarrier_partition,die_area_um2,10357
subcarrier_partition,excepted_endpoints,0
subcarrier_partition,exceptions,4
subcarrier_partition,hold_slack_ns,0.002444
subcarrier_partition,period_ns,0.941
subcarrier_partition,power_mw,62.8183
subcarrier_partition,setup_slack_ns,0.020791
subcarrier_partition,synth_cells,21197
subcarrier_partition,timed_endpoints,22950
subcarrier_partition,wire_length_um,153796
