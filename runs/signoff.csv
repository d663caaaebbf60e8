name,figure,value
ecc_channel,bench_full_stream_granules_per_cycle,0.8883
ecc_channel,bench_load_end_ns,3748
ecc_channel,bench_load_start_ns,1748
ecc_channel,bench_partial_granules_per_cycle,0.64
ecc_channel,bench_partial_granules_per_cycle_latency95,0.6265
ecc_channel,bench_read_round_trip_cycles,100
ecc_channel,bench_scatter_granules_per_cycle,0.1395
ecc_channel,cell_area_um2,7617.96
ecc_channel,core_area_um2,14790.7
ecc_channel,die_area_um2,14928.2
ecc_channel,excepted_endpoints,0
ecc_channel,exceptions,2
ecc_channel,hold_slack_ns,0.007134
ecc_channel,period_ns,1
ecc_channel,power_mw,62.1355
ecc_channel,setup_slack_ns,0.013855
ecc_channel,synth_cells,35622
ecc_channel,timed_endpoints,52596
ecc_channel,wire_length_um,380648
ecc_merge,bench_full_write_latency_cycles,8
ecc_merge,bench_idle_end_ns,6481
ecc_merge,bench_idle_start_ns,4981
ecc_merge,bench_load_end_ns,4462
ecc_merge,bench_load_granules_per_cycle,0.996
ecc_merge,bench_load_start_ns,1462
ecc_merge,bench_partial_granules_per_cycle,0.64
ecc_merge,bench_partial_granules_per_cycle_latency95,0.6255
ecc_merge,cell_area_um2,5349.66
ecc_merge,core_area_um2,164347
ecc_merge,die_area_um2,164780
ecc_merge,excepted_endpoints,498
ecc_merge,exceptions,18
ecc_merge,hold_slack_ns,0.009727
ecc_merge,max_delays_ns,1
ecc_merge,period_ns,1
ecc_merge,power_mw,515.463
ecc_merge,setup_slack_ns,0.007252
ecc_merge,synth_cells,23968
ecc_merge,timed_endpoints,57020
ecc_merge,wire_length_um,643465
