run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_synthesis,2026-12-20,uncommitted,ecc_channel,synthesis,1,0,,,,35394,7426.2,TRACKER_ENTRIES 64; slack by the synthesis estimate; 33115 cells at 40 entries; SLVT 7.8%; hold not timed
trial_placement_outline,2026-12-20,uncommitted,ecc_channel,placement,-220.8,-11409.0,-7.3,,,38560,8576.8,trial core 64.80 x 252.99 um; first netlist with 32 scan chains; utilization 48.2%; area = cells and register files; hold at FF with ideal clocks
trial_placement,2026-12-20,uncommitted,ecc_channel,placement,-301.6,-59592.9,-7.7,,,39465,8643.0,core 61.344 x 241.11 um; 53 scan chains of at most 230; utilization 54.5%; SLVT 11.3%; write-back choice of the coalescer limits; hold at FF with ideal clocks
timing_rtl_0,2026-12-20,uncommitted,ecc_channel,placement,-210.4,-6085.9,-6.8,,,38871,8640.5,committed RTL before the timing fixes; 12252 flops; 96 failing endpoints; cfg_code_base into the code-half sums limits; hold at FF with ideal clocks
timing_rtl_1,2026-12-20,uncommitted,ecc_channel,placement,-31.5,-113.8,-8.1,,,39034,8689.2,cfg and flush registered at the boundary; fold-window compare registered; line references and read and credit counts formed ahead; syndrome in R1; one-hot read head; 12329 flops
timing_rtl_2,2026-12-20,uncommitted,ecc_channel,placement,-127.8,-129.8,-9.0,,,39309,8702.1,code-half sum split in two; masked write-back round robin; one endpoint from wr_ready to straight_valid; 12341 flops
timing_rtl_3,2026-12-20,uncommitted,ecc_channel,placement,28.3,0.0,-7.8,,,39128,8707.9,thermometer queue and credit counts; straight_valid in one term; 12349 flops; 53 scan chains
timing_rtl_4,2026-12-20,uncommitted,ecc_channel,placement,32.2,0.0,-8.6,,,39158,8711.9,CHANNEL_SCAN_CHAINS 54 (12349 flops; at most 229 a chain); utilization 55.0%; netlist proved equal to the RTL; floorplan check then failed on CKINVDCx20 in two scan paths (now followed)
bench_channel,2026-12-20,f8b8b29,ecc_channel,bench,,,,,,,,partial_granules_per_cycle 0.6370 at memory latency 93 (round trip 100); 0.6175 at latency 95; own share 7 cycles measured at the ports (8 behind a code-half read); uncommitted bench changes
bench_merge,2026-12-20,f8b8b29,ecc_merge,bench,,,,,,,,partial_granules_per_cycle 0.6360 at memory latency 93; 0.6160 at latency 95; full_write_latency_cycles 8; uncommitted bench changes
mutants_channel,2026-12-20,f8b8b29,ecc_channel,mutants,,,,,,,,28 of 30 and 18 of 20 caught on a copy with two RTL lines rewritten; the committed RTL does not read in ($onehot); uncommitted bench changes
coverage_channel,2026-12-20,f8b8b29,ecc_channel,coverage,,,,,,,,lines 593 of 593 and branches 228 of 228; uncommitted bench changes
