name,figure,value
ecc_channel,bench_full_stream_granules_per_cycle,0.8883
ecc_channel,bench_load_end_ns,3748
ecc_channel,bench_load_start_ns,1748
ecc_channel,bench_partial_granules_per_cycle,0.64
ecc_channel,bench_partial_granules_per_cycle_latency95,0.6265
ecc_channel,bench_read_round_trip_cycles,100
ecc_channel,bench_scatter_granules_per_cycle,0.1395
ecc_channel,cell_area_um2,8005.18
ecc_channel,core_area_um2,14790.7
ecc_channel,die_area_um2,14928.2
ecc_channel,excepted_endpoints,0
ecc_channel,exceptions,2
ecc_channel,hold_slack_ns,0.001687
ecc_channel,period_ns,1
ecc_channel,power_mw,62.7963
ecc_channel,setup_slack_ns,0.037516
ecc_channel,synth_cells,35622
ecc_channel,timed_endpoints,52596
ecc_channel,wire_length_um,376260
