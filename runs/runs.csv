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
fill_read_synthesis,2026-12-20,d16464b,ecc_channel,synthesis,,,,,,35628,7503.0,code-half read register ahead of the read queue; 12383 flops; netlist proved equal to the RTL; with uncommitted changes
fill_read_placement,2026-12-20,d16464b,ecc_channel,placement,7.8,0.0,-9.9,,,38752,8673.3,"code-half read register ahead of the read queue; placed in a copy of the checkout; hold -7.4 at SS, -9.9 at FF with ideal clocks; +21.5 before the change; with uncommitted changes"
bench_channel_fill_read,2026-12-20,d16464b,ecc_channel,bench,,,,,,,,partial_granules_per_cycle 0.6400 (0.6370 before); 0.6265 at latency 95; data read behind a code-half read 4 cycles after its request (5 before); code-half read 3; with uncommitted changes
bench_merge_fill_read,2026-12-20,d16464b,ecc_merge,bench,,,,,,,,partial_granules_per_cycle 0.6400 (0.6360 before); 0.6255 at latency 95; full_write_latency_cycles 8; with uncommitted changes
mutants_channel_fill_read,2026-12-20,d16464b,ecc_channel,mutants,,,,,,,,"28 of 30 and 18 of 20 caught; survivors 11, 27, 97 and 107 as before; coverage lines 596 of 596, branches 229 of 229; with uncommitted changes"
partition_route_cts,2026-12-20,559d477,ecc_channel,clock tree,2.9,0.0,10.0,,,45345,9355.3,BUFx12 tree of 994 buffers in 7 levels with skew bounded at 40 ps; register files one buffer ahead of the free-running flops; 1073 port buffers; 4510 hold buffers to 10 ps beyond the uncertainty at SS and FF; placement estimates; -132.9 before repair; with uncommitted changes
partition_route_global,2026-12-20,559d477,ecc_channel,global route,21.8,0.0,10.0,0,,46455,9469.6,a quarter of each layer held back; 2 gcell edges over that with free tracks; -8.3 before repair; 1039 hold buffers; with uncommitted changes
partition_route_detail,2026-12-20,559d477,ecc_channel,detailed route,41.4,0.0,10.2,0,0,47242,9527.6,extracted wires read from SPEF at both corners; first route +41.4 with hold +7.2; 787 hold buffers and a second route; 376620 um of wire; with uncommitted changes
partition_route_eco,2026-12-20,559d477,ecc_channel,eco,41.4,0.0,10.2,0,0,47244,9527.8,scan enable tree repaired with its case analysis lifted (2 nets); 167738 filler cells; grid passes check_power_grid; utilization 61.1%; with uncommitted changes
partition_route_signoff_first,2026-12-20,09981f2,ecc_channel,sign-off timing,40.6,,5.3,,,,,first layout after the scan enable repair; all six timing groups pass; before it electrical failed on 12 scan enable pins (366 ps against 320) and hold was +4.8; with uncommitted changes
partition_route_signoff,2026-12-20,559d477,ecc_channel,sign-off timing,30.5,,9.6,,,,,slack clocks electrical sdc constrained and exceptions pass; placement macros grid routing drc and lvs pass; latency 288 ps at SS and 169 at FF; skew 39.9; port skew 20.0; clock slew 29.4 ps at TT; with uncommitted changes
scan_gate_place,2026-12-20,8cde739,ecc_channel,placement,3.0,0.0,-9.9,,,38505,7206.3,every clock gate's test pin on scan_en (172 moved); 54 chains shift in simulation; utilization 54.6%
scan_gate_route,2026-12-20,8cde739,ecc_channel,detailed route,38.2,0.0,10.2,0,0,47491,8091.2,flow's own timing on extracted wires; utilization 61.2%; SLVT 5.9%
scan_gate_signoff,2026-12-20,8cde739,ecc_channel,sign-off timing and layout,32.2,0.0,10.0,0,0,47491,8091.7,"slack, clocks, electrical, sdc, constrained, exceptions, placement, macros, grid and routing pass; skew 33.6 ps; latency 288 ps at SS"
ch_whole1,2026-12-20,dc841f2,ecc_channel,sign-off (whole),32.2,0.0,10.0,0,0,47491,8091.7,"first whole run: every check passes but IR (0.63% against 0.4%, at the register files); failures otherwise only stale pending rows"
ch_record1,2026-12-20,db12f07,ecc_channel,sign-off (whole),42.2,0.0,4.0,0,0,46232,7997.8,"SIGNOFF PASS, recorded; register-file straps widened, scan port budgets 600/650 ps; IR within 0.4%; power 62.9 mW"
merge_place1,2026-12-20,2417617,ecc_merge,placement,-669.1,-1098618.7,15.8,,,38573,5002.0,"ideal clocks; partition outputs through clamps and async bound from the mean arrival"
merge_cts1,2026-12-20,2417617,ecc_merge,clock tree,-282.8,-62409.5,10.1,,,40238,5213.0,"tree balanced by the views' insertion delay (partitions within +-37 ps); worst: isolation flop through the clamps to scan_out"
merge_gr1,2026-12-20,2417617,ecc_merge,global route,-148.0,-4025.4,11.3,1,,49756,5986.0,"scan_in into partitions (300 ps partition budget); 8,015 hold buffers after setup repair removed earlier ones"
merge_gr2,2026-12-20,4c6efc4,ecc_merge,global route,9.8,0.0,4.0,1,,47627,5900.4,"registered busy for the branch gates, isolation flops clocked early, setup repair keeps hold buffers"
merge_route1,2026-12-20,9272337,ecc_merge,detailed route,16.7,0.0,11.9,0,0,48431,5962.0,"first routed top, router clean; 660,000 two-site fillers"
merge_route2,2026-12-20,7e6bb43,ecc_merge,detailed route,19.2,0.0,13.5,0,0,45911,5795.3,"decap fill (91,000 cells), 20% slew margin after sign-off saw 37 scan-enable pins over the slew limit"
merge_whole1,2026-12-20,7e6bb43,ecc_merge,sign-off (whole),34.8,0.0,12.4,0,3088,45911,5795.3,"SIGNOFF FAIL: gatesim, structure, crossings, ir (VDD_SW 3.27%, VSS 2.71%), drc (M4.W.3), clocks (port skew 61.7 ps), electrical (scan_en slew), levels; power 522.8 mW"
merge_route3,2026-12-20,90cdbca,ecc_merge,detailed route,10.6,0.0,12.0,0,0,42821,5507.3,"centred bumps, VDD_SW on every switched site, scan_en buffered, isolation flops left in place"
ch_record2,2026-12-20,ac7cc9c,ecc_channel,sign-off (whole),42.2,0.0,4.0,0,0,46232,7997.8,"SIGNOFF PASS after the first assertion guard; same layout as ch_record1"
merge_whole2,2026-12-20,ac7cc9c,ecc_merge,sign-off (whole),41.5,0.0,10.7,0,3200,42821,5507.3,"SIGNOFF FAIL: gatesim (tracker assertions before reset), ir (VDD_SW 2.41%), drc (M4.W.3 from two-row vias), clocks (port skew 84.7 ps), electrical (two long wires after route repair); levels and crossings pass"
ch_ir1,2026-12-20,c2ced63,ecc_channel,sign-off (power and IR),,,,,,46457,8025.8,"one row of cuts under the register-file straps: VSS 0.42% (at most 0.4%)"
ch_ir2,2026-12-20,d19bb81,ecc_channel,sign-off (power and IR),,,,,,46682,8036.3,"register-file clock buffer 8 um into the core: VDD 0.44%, the buffer's own current"
ch_record5,2026-12-20,f915176,ecc_channel,sign-off (whole),37.5,0.0,1.7,0,0,46532,8005.2,"SIGNOFF PASS on the final partition: BUFx6f register-file clock buffers, straps every 0.72 um; power 62.8 mW"
merge_route_final,2026-12-20,32b7700,ecc_merge,detailed route,7.9,0.0,13.3,0,0,51554,6250.6,"final top: port registers near the mean arrival, hold margin 10 ps; flat timing fails on top port paths only (-32.1 ps)"
merge_whole3,2026-12-20,32b7700,ecc_merge,sign-off (whole),12.0,0.0,12.8,0,4474,51554,6250.6,"recorded; SIGNOFF FAIL: drc (M4.W.3 at the register files' strap vias, whose M4 pins the merged GDS lacks), electrical (3 pins); mutants open (25 of 30); slack, clocks, IR (1.68/1.95/1.87%), power 523.4 mW, LVS, gatesim, equiv, crossings, levels pass"
ch_check1,2026-12-20,b497901,ecc_channel,sign-off (drc lvs ir slack clocks electrical grid routing),34.2,0.0,-4.0,0,0,45621,7925.6,"vias with a 0.072 um M4 landing: DRC and LVS pass; IR 0.412% VDD at a register-file clock buffer; shift-mode hold -4.0 ps at FF with 10 ps on every input"
merge_check1,2026-12-20,uncommitted,ecc_merge,sign-off (drc electrical slack clocks; stopped in drc),,,,,0,51485,6190.9,"top of the main build after the isolation-flop placement and the eco stage: no M4.W.3 marker in 144 windows; slack passes; 4 pins at 334 to 358 ps on transport registers in the south strip"
try_ir,2026-12-20,uncommitted,ecc_channel,sign-off (ir),,,,,,45754,7928.1,"register-file clock buffers centred on a VDD strap: IR 0.25% VDD, 0.24% VSS"
try_elec,2026-12-20,uncommitted,ecc_merge,sign-off (electrical),,,,,,,,"wide M7 on 38 nets across the partitions: electrical passes, 19 of 19 items; the same trial hit the hold-repair cap with 30 ps of hold left"
closure_221589d,2026-12-20,221589d,both,make signoff,12.9,0.0,7.6,0,0,,,"partition SIGNOFF PASS; top FAIL: delay buffers' net names stopped the netlist reader, port skew 54.8 ps on rd_idle_q; DRC, electrical, slack, LVS, mutants pass; flat timing +13.2 ps setup, +8.4 ps hold"
closure_5d543b4,2026-12-20,5d543b4,both,make signoff,34.2,0.0,3.3,0,0,,,"partition SIGNOFF PASS; top FAIL on electrical only (3 pins at 327 to 343 ps on nets across the partitions); 28 checks pass"
closure_a9e9e40,2026-12-20,a9e9e40,both,make signoff,,,-1.5,0,0,55267,6463.6,"wide M7 on 88 nets across the partitions: partition SIGNOFF PASS; top FAIL on electrical (2 pins at 358 and 325 ps) and slack (hold -1.5 ps at FF on 2 NoC inputs); flat setup -4.1 ps; flow taken back to 5d543b4"
try_strips,2026-12-20,17dad2f,ecc_merge,sign-off (timing),27.3,0.0,12.4,,,51703,6242.1,"cells in the strips of their nets and wide M7 across the partitions: electrical passes (worst 261 ps), slack 63 of 63; flat func +27.3 ps setup, +10.0 ps hold; nets across after placement 70 (110 in 5d543b4)"
closure_17dad2f,2026-12-20,17dad2f,both,make signoff,27.3,0.0,12.4,0,0,51703,,"partition SIGNOFF PASS; top FAIL on clocks alone (iso_en[2] 57.1 ps before the mean at SS, against 50); 28 checks pass, electrical among them (worst 261 ps); flat func and func_sw_off pass; stopped for the ECO fix"
release_e081a94,2026-12-21,e081a94,both,make signoff,24.0,0.0,12.4,0,0,51979,6263.3,"partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks); every own check passes and fails on its bad input; flat func +17.8 ps setup, +10.0 ps hold; worst slew 261.4 ps; port registers within 26.8 ps of the mean; 89 min on a fresh clone"
hold_cells_trial,2026-12-21,uncommitted,ecc_channel,final (flow),33.3,0.0,10.4,,0,46061,7872.1,"HB1-HB4xp67 RVT for hold only, margin 10 ps, on the placement of release 1.0; hold cells 3094 + 1323 + 1047 (tree, global route, route) against 3777 + 907 + 825; router DRC 0, no pin-access error"
hold_margin_trials,2026-12-21,uncommitted,ecc_channel,final (flow),,,,,0,,,"eight trials from the placement of release 1.0, 3 threads: margin 3 ps with the router's narrow-end padding 5181 hold cells (5584 aiming 5 ps past, 3711 with no tree repair); margin 3 ps padding only missed ends 2067 (1924 with no tree repair, 2882 with BUFx2/BUFx4 instead of delay cells); margin 10 ps padding only missed ends 3663 (3467 with no tree repair)"
hold_m3,2026-12-21,uncommitted,ecc_channel,sign-off (slack),31.8,0.0,-7.1,,0,42238,7653.1,"delay cells, margin 3 ps, missed ends only: 1699 hold cells; sign-off slack FAIL on inputs: hold -7.1 ps FF (rsp_data[172]), -5.4 TT and -4.8 SS (req_strb[15])"
hold_m7,2026-12-21,8aed585,ecc_channel,sign-off (slack),31.8,0.0,5.6,,0,43047,7720.2,"margin 7 ps and budgets from the FF register: 2471 hold cells (178.4 um2); slack 36 of 36 and electrical pass; hold +5.6 FF, +14.6 TT, +18.0 SS"
top_hold_t1,2026-12-21,uncommitted,ecc_merge,eco (flow),12.5,0.0,-12.7,,,39875,5214.5,"delay cells, margin 10 ps, missed ends only, partition views of release 1.0: hold cells 1804 + 1303 at global route and route against 11258 + 3564; the ECO's electrical repair sized delay cells on NoC inputs back to BUFx2_L and left hold -12.7 ps FF; with hold repaired after it +10.1 ps FF, 39876 cells, 3236 hold cells"
int1,2026-12-21,8307cd3,both,final (flow),11.0,0.0,9.3,,,39389,5215.6,new partition without the chain reorder (2471 hold cells) and top margin 9 ps: top 4370 hold cells
int2,2026-12-21,cc3a63b,both,sign-off (partition),45.9,0.0,7.2,,0,41769,7647.6,"partition with chains ordered down the tree: 1229 hold cells (99.8 um2), scan hops under the margin before repair 1039 -> 1; partition slack 36/36, electrical and clocks pass; top without the partition branch: setup +11.8 ps and hold +9.2 ps FF in the flow, 39313 cells, 2019 hold cells"
branch_c1,2026-12-21,uncommitted,ecc_merge,tree,-372.8,-4540.7,-29.3,,,36258,4928.1,"partition clock branch with the gate alone driving each partition: partitions 8.6 to 9.9 ps ahead at FF with two delay buffers ahead of the top's tree, but 120 ps edges on the partition clock pins gave u_channel_6/flush_done 593 ps and setup -372.8 ps after the tree's repair"
branch_c2,2026-12-21,0741488,ecc_merge,sign-off (slack),,0.0,7.9,,0,39128,5188.0,"branch with the tree buffer beside each gate: partitions 9.6 to 10.9 ps ahead at FF at the tree stage; setup +30.9 ps in the flow; 2601 hold cells; sign-off slack 63/63 and electrical pass, hold +7.9 ps FF; flat func passes (+32.6 setup SS, +7.5 hold FF)"
int3,2026-12-21,76775cf,both,sign-off (slack),13.6,0.0,0.1,,0,,,"partition power recovery in its ECO (SLVT 4116 -> 1932, leakage 0.810 mW in a trial); the top resynthesized against the new view; branch put the partitions 4.2 to 14.7 ps ahead at FF at the tree stage; top sign-off slack passes with hold +0.1 ps FF on noc1_id[5] (flow +9.2)"
int4,2026-12-21,b429698,both,flat timing,13.6,0.0,0.1,,0,38901,5177.7,"top budgets from the FF register as well: sign-off hold unchanged at +0.1 ps FF; flat func FAIL -6.6 ps at SS (24 ends) on iso_en[1] through the clamps, the ECO having delayed iso_en[1] to the mean; this layout started the release run of b429698, which was stopped"
int5,2026-12-21,uncommitted,ecc_merge,flat timing,,,,,,,,"ECO delays port registers only into the 30 ps window: flat func still -5.6 ps at SS, iso_en[3] through an HB3 hold cell on the clamp wire to ch7_wr_data[65]"
int6,2026-12-21,uncommitted,ecc_merge,flat timing,,,,,,,,"clamp output nets untouched by hold repair: the repair padded after the port buffer instead, flat func -4.4 ps at SS on scan_out[415]"
int7,2026-12-21,uncommitted,ecc_merge,sign-off (slack),11.7,0.0,-0.02,,,,,"clamp wires untouched through the port buffers to the pins: flat passes in all modes (+7.1 ps setup SS, +5.2 ps hold FF); sign-off hold FAIL by 0.02 ps on noc1_id[4] into slot_id[52] (flow +8.1 ps after the ECO's last route)"
int8,2026-12-21,d1bb329,both,sign-off (slack),8.9,0.0,2.9,,0,,,"top hold margin 11 ps: sign-off slack 63/63 and electrical pass (setup +8.9 ps SS, hold +2.9 ps FF); flat passes in all modes (+6.6 ps setup SS, +7.4 ps hold FF); partition 1229 and top 3263 hold cells; layouts identical to the release run of d1bb329"
release_d1bb329,2026-12-21,d1bb329,both,make signoff,8.9,0.0,2.9,0,0,39361,5213.1,"partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks); every own check passes and fails on its bad input; chip hold cells 13,095 (59,225 in 1.0); flat func +6.6 ps setup, +7.4 ps hold; idle 10.75%; top leakage 0.0632 mW (0.0616 in 1.0); 84 min on a fresh clone"
recover_a1,2026-12-21,uncommitted,ecc_merge,eco (flow),16.0,0.0,,,,,,"power recovery in the top's ECO at a 17 ps setup margin, above the flow's worst setup slack of 16.0 ps: the router's recovery took every change back"
recover_a2,2026-12-21,251d38b,ecc_merge,flat timing,16.7,0.0,2.9,,,,,"power recovery at 14 ps on every path: 6,728 cells resized (4,303 Vt), top leakage at TT by the timer 0.0488 -> 0.0209 mW, SLVT 3,025 -> 1,044; sign-off slack and electrical pass (+16.7 ps SS, +2.9 ps FF); flat func FAIL -30.7 ps at SS on irq, pwr_sw_idle and scan_out[432], whose budgets flat timing reads about 45 ps tighter than the flow"
recover_a3,2026-12-21,uncommitted,ecc_merge,eco (flow),12.6,0.0,,,,,,"power recovery at 14 ps with the fan-in cones of the output ports kept (6,821 cells): the recovery ended under its margin (12.6 ps) and took every change back"
recover_a4,2026-12-21,8ee64cb,ecc_merge,sign-off (slack),16.3,0.0,4.1,,,39351,5166.5,"power recovery at 12 ps with the output port cones kept: 4,876 cells resized (2,755 Vt), top leakage at TT by the timer 0.0488 -> 0.0293 mW, SLVT 3,025 -> 1,764; sign-off slack and electrical pass (+16.3 ps SS, +4.1 ps FF); flat passes in all modes (func +6.6 setup SS, +7.8 hold FF; shift +27.0 setup SS)"
recover_ch,2026-12-21,uncommitted,ecc_channel,eco (flow),9.6,0.0,,,,,,"partition power recovery margin 10 -> 8, 7 and 6 ps: 4,362 cells resized at 8 (4,212 at 10), 4,338 at 7, none at 6 (recovery ended under its margin); partition leakage by the timer 0.03199 -> 0.03185 mW at 8 (-0.4%), not taken"
pclk_off1,2026-12-21,uncommitted,ecc_merge,final (flow),2.2,,,,,,,"partition clock pins off the top's tree while it is built, each behind its own BUFx12 after, branch heads at the clock port's x: top clock tree buffers 479 -> 385, clock power by the timer 5.269 -> 4.987 mW; partitions -11.3 to -10.4 ps at FF at the tree stage but -3.5 to -10.9 ps on the routed top, channels 4 to 7 about 7 ps later than 0 to 3 and the latest only 3.5 ps ahead, outside the 5 to 15 ps window; 3,023 input port buffers sized into delay cells; flow setup +2.2 ps at SS on ch3_wr_ready into u_channel_3; not taken"
pclk_off2,2026-12-21,uncommitted,ecc_merge,cts,,,,,,,,"as pclk_off1 aiming the branch at 14 ps ahead: the same tree, the delay buffers' 9 ps steps do not resolve the aim; not taken"
pclk_off3,2026-12-21,uncommitted,ecc_merge,final (flow),5.2,,,,,39984,,"as pclk_off1 aiming at 16 ps ahead: partitions 20 ps ahead, hold repair on the global routes 1,608 cells, 39,984 cells; not taken"
pclk_off_idle,2026-12-21,uncommitted,both,idle power,2.2,0.0,11.1,,,,,"pclk_off1 with the top's power recovery at 12 ps, built again from scratch in its own folder and measured by make check-idle-power: idle 10.204 mW (clock network 4.066 mW) over full load 96.917 mW, 10.53% against 10.48% in release 1.0; a first try had died with the machine"
release_8ee64cb,2026-12-21,8ee64cb,both,make signoff,16.3,0.0,4.1,0,0,39351,5166.5,"partition SIGNOFF PASS (28 checks, layout of release_d1bb329), top SIGNOFF PASS (29 checks); every own check passes and fails on its bad input; top leakage 0.0379 mW (0.0616 in 1.0), 4,876 cells resized by the power recovery; chip hold cells 13,095; flat func +6.6 ps setup, +7.8 ps hold; idle 10.75% (10.465 of 97.379 mW); 134 min on a fresh clone with a trial beside it"
tree1,2026-12-21,uncommitted,ecc_merge,final (flow),1.1,0.0,11.2,,,38865,5154.9,"top tree built from BUFx4, BUFx6f, BUFx8 and BUFx12: ungated tree power at TT 4.107 -> 3.583 mW; the top's flops 27 ps later against the partitions at SS than at FF (budget reference at 547.9 ps against 520.7 ps at SS); not taken"
tree2,2026-12-21,uncommitted,ecc_merge,final (flow),7.2,0.0,-5.5,,,41386,5335.9,"BUFx12 tree with BUFx6f sink-cluster buffers: partitions -36.0 to +14.7 ps from the top's flops at FF at the tree stage; hold -5.5 ps at SS, 2.1 ps at FF; ungated tree 3.558 mW; not taken"
tree3,2026-12-21,uncommitted,ecc_merge,final (flow),4.6,0.0,-3.8,,,41907,5356.2,"BUFx12 tree with BUFx8 sink-cluster buffers: partitions -38.9 to +25.6 ps at FF at the tree stage; hold -3.8 ps at SS, -0.1 ps at FF; not taken"
tree4,2026-12-21,uncommitted,ecc_merge,sign-off (slack),-13.9,-34.5,,,,39634,5108.9,"BUFx12 tree with BUFx4 sink-cluster buffers: partitions -15.0 to -8.1 ps at FF; ungated tree 3.121 mW; idle check 9.78% (9.409 of 96.157 mW); sign-off slack FAIL: setup -13.9 ps scan_in[443] to data[60]/SI on long wires, recovery -12.6 ps pwr_sw_good to iso_en[3]; electrical pass; not taken"
tree5,2026-12-21,uncommitted,ecc_merge,final (flow),5.3,0.0,4.6,,,39400,5112.7,"release tree and route of 8ee64cb, 431 leaf buffers sized to BUFx4 in the ECO with the budgets of the old tree: ECO report +12.4 ps, final stage +5.3 ps setup and +4.6 ps hold at FF"
tree6,2026-12-21,uncommitted,ecc_merge,final (flow),5.3,0.0,9.3,,,,,"as tree5 with the budgets read again after the sizing: a second delay buffer ahead of iso_en[1] (31.2 ps early) left scan_out[279] +5.3 ps of setup"
tree7,2026-12-21,6a0cedf,ecc_merge,sign-off (slack),11.9,0.0,5.5,,,39454,5115.8,"as tree6, the delay buffer taken back where it would cost the register's outputs the setup margin: flow final +11.5 ps setup, +9.3 ps hold at FF; sign-off slack and electrical pass (+11.9 ps SS, +5.5 ps FF); ungated tree 3.177 mW"
tree7_idle,2026-12-21,6a0cedf,both,idle power,11.9,0.0,5.5,,,39454,5115.8,"make check-idle-power on the layouts of tree7: idle 9.485 mW (clock network 3.361 mW) over full load 96.348 mW, 9.84% against 10.48% in release 1.0 and 10.75% in release_8ee64cb"
release_6a0cedf,2026-12-21,6a0cedf,both,make signoff,11.9,0.0,5.5,0,0,39454,5115.8,"failed: partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks, +11.9 ps setup, +5.5 ps hold, clock slew 58.3 ps at TT against 60); flat timing func and func_sw_off FAIL at SS, -11.3 ps on pwr_sw_idle (launch clock 12.5 ps later and clock-to-output 9.7 ps longer behind a BUFx4 leaf than in release_8ee64cb); shift, isolation, reset and test mode passed; stopped before the idle and target checks"
tree8,2026-12-21,fce778b,ecc_merge,flat timing,10.3,0.0,8.3,,,,,"leaves by load (400 BUFx4 up to 20 fF, 20 BUFx6f above), 11 leaves of output-port registers kept BUFx12: flat passes in all modes (func +10.3 ps setup SS, +8.3 ps hold FF; shift +29.4 ps setup SS); sign-off slack and electrical pass (+12.5 ps SS, +5.4 ps FF); worst register clock slew 45.6 ps at TT by the timer; ungated tree 3.210 mW"
release_fce778b,2026-12-21,fce778b,both,make signoff,12.5,0.0,5.4,0,0,39445,5115.8,"partition SIGNOFF PASS (28 checks, layout of release_8ee64cb), top SIGNOFF PASS (29 checks, final DEF equal to tree8); every own check passes and fails on its bad input; idle 9.87% (9.516 of 96.400 mW); top leakage 0.0356 mW; chip hold cells 13,189; flat func +10.3 ps setup, +8.3 ps hold; clock slew 43.5 ps at TT; 121 min on a fresh clone; release bars SIGNOFF PASS at both levels (record 21/21, 23/23)"
probe_budget_reference,2026-12-21,fce778b,ecc_merge,final report,0.3,,,,,,,"scripts/budget_reference.tcl on the routed top of release_fce778b, setup to pwr_sw_idle at SS: +0.3 ps with the constraints read before the extracted wires in a session of both corners (the final stage's order, reference strb[16] 11.3 ps early), +11.6 ps with the wires first, +11.7 ps in an SS session with sign-off's helper (flat check +11.7), +38.1 ps with the helper in a session of both corners (38.3 ps reconvergence credit)"
win1,2026-12-22,uncommitted,ecc_merge,final (flow),8.9,0.0,10.9,,,,,"port registers moved ahead of the partition branch, one delay stage per half: one BUFx2 ahead of the top's tree; the western half took no stage (every buffer overshot its 4.1 ps); partitions 14.2 to 14.9 and 9.4 to 10.1 ps ahead at FF after the tree stage, all inside but at the edge; not taken"
win2,2026-12-22,uncommitted,ecc_merge,eco (flow),-5.8,-90.1,10.6,,,,,"vernier: last top delay BUFx4, halves BUFx12f and BUFx2, 0.7 ps from the middle at most, partitions 9.8 to 11.0 ps ahead at FF; ECO setup -5.8 ps on ch7_wr_data[128] behind two BUFx2_R that setup repair's own hold step put behind the port buffer (18 such on channels 6 and 7)"
win3,2026-12-22,uncommitted,ecc_merge,eco (flow),-8.0,-259.6,10.2,,,,,"as win2 with the clamp wires held in setup repair: none behind the port buffers; ECO -8.0 ps on iso_en[3] to scan_out[396], the register's leaf sized to BUFx4 although it drives output ports"
win4,2026-12-22,uncommitted,ecc_merge,eco (flow),0.0,0.0,10.5,,,,,"as win3 with output-port registers matched by the database's names: 46 leaves kept BUFx12 (11 before); ECO 0.0 ps on scan_out[396], at +16.5 ps after the route, since the budgets read again count from a register 16.5 ps earlier"
win5,2026-12-22,uncommitted,ecc_merge,sign-off (slack),4.6,0.0,7.9,,,,,"as win4 with setup repaired in the ECO on the budgets read again (+10.3 ps, +4.5 ps at the end); sign-off slack and electrical pass; flat func +0.6 ps setup SS (ch2_wr_ready behind an input buffer sized to HB1xp67), +8.3 ps hold FF, func_sw_off and shift pass; clocks pass (24 of 24); idle 9.98% (9.637 of 96.562 mW); 8 threads"
win6,2026-12-22,uncommitted,both,final (flow),1.7,0.0,11.1,,,,,"win5 with 4 threads and both final stages reading the constraints again after the wires: final DEF equal to win5; top final report +1.7 ps (-9.3 ps before), partition +10.3 ps setup and +7.2 ps hold at FF with its DEF unchanged; routed partitions 12.1 to 14.5 ps ahead at FF; top hold cells 3,525"
win7,2026-12-22,uncommitted,ecc_merge,eco (flow),4.5,0.0,10.7,,,,,"752e5e9 with the ECO's setup repair to the recovery's 12 ps margin (12.1 ps): the power recovery ended at 11.1 ps on scan_out[391] and was taken back whole, as in release_752e5e9; not taken"
win8,2026-12-22,uncommitted,ecc_merge,eco (flow),4.5,0.0,10.7,,,,,"power recovery ahead of the leaf sizing, on the route's budgets (+16.5 ps): ended at 11.8 ps on pwr_sw_good to iso_en[3]/SETN and was taken back whole; not taken"
win9,2026-12-22,uncommitted,ecc_merge,sign-off (slack),-1.5,,7.3,,,,,"win8 with the fan-out of pwr_sw_good kept out of the recovery: 6,303 cells resized, flow +10.3 ps setup, flat func +10.1 ps; sign-off slack FAIL, -1.5 ps at SS on u_channel_4/flush_done through its clamp to idle_request; electrical pass; not taken, left to the next release"
release_752e5e9,2026-12-22,752e5e9,both,make signoff,4.6,0.0,7.9,0,0,39558,5143.1,"partition SIGNOFF PASS (28 checks, layout of release_fce778b), top SIGNOFF PASS (29 checks, final DEF equal to win6); every own check passes and fails on its bad input; all eight partitions inside their clock window at the tree stage (9.8 to 11.0 ps ahead at FF); idle 9.98% (9.637 of 96.562 mW); top leakage 0.0488 mW (power recovery taken back whole); chip hold cells 13,357; flat func +0.6 ps setup, +8.3 ps hold; 124 min on a fresh clone; release bars SIGNOFF PASS at both levels (record 21/21, 23/23)"
fix1,2026-12-22,uncommitted,ecc_merge,sign-off (slack),-4.0,,10.0,,,39759,5218.2,"mended RTL (park request during a wake, register write meeting a core reset), setup margin 10: flow +9.5 ps; sign-off slack FAIL on u_channel_4/flush_done through its clamp to idle_request; electrical pass; not taken"
fix2,2026-12-22,uncommitted,ecc_merge,sign-off (slack),-9.4,,3.1,,,39674,5161.0,"idle_request decoded from the state: flow +9.7 ps; sign-off FAIL on scan_in[455] to uncorr_count[165]/SI in func and func_sw_off; the flow's timer on sign-off's SPEF reads the same -9.4 ps (+16.2 on its own): the router's extraction reads long wires about a tenth light; not taken"
fix3,2026-12-22,uncommitted,ecc_merge,final (flow),9.7,0.0,11.1,,,39674,5161.0,"fix2 with the platform's via resistances set on the cut layers before extraction: the router's SPEF byte for byte unchanged; not taken"
fix4,2026-12-22,uncommitted,ecc_merge,sign-off (slack),16.5,,4.9,,,40326,5268.9,"setup margin 25, recovery 27, first register-port mend (request held until the core refuses it): flow +12.2 ps; slack and electrical pass; merge_tb then found 8 accesses answered after 9 reg_clk cycles; not taken"
fix5,2026-12-22,uncommitted,ecc_merge,sign-off (slack),7.3,,9.7,,,41882,5349.7,"setup margin 25 with the final register-port mend: flow +22.2 ps setup, +10.2 ps hold at FF; slack and electrical pass; flat func +10.3 ps setup, +28.6 ps hold at SS; the release run of c50a599 built this top byte for byte"
release_c50a599,2026-12-22,c50a599,both,make signoff,7.3,0.0,9.7,0,0,41882,5349.7,"release 1.2: partition SIGNOFF PASS (28 checks, layout of release_752e5e9), top SIGNOFF PASS (29 checks, final DEF equal to fix5); every own check passes and fails on its bad input; flat func +10.3 ps setup, +8.3 ps hold; idle 9.71% (9.468 of 97.552 mW); top leakage 0.0618 mW (recovery taken back whole); top hold cells 4,898, chip 14,730; SLVT 5.2% (top 10.1%); 142 min on a fresh clone; release bars SIGNOFF PASS at both levels (record 21/21, 23/23)"
synth_ac4c4d9,2026-12-23,ac4c4d9,ecc_merge,synthesis,,,,,,23976,,"register port comment only: top synthesis rerun on a copy of the release_c50a599 build; synth.v byte for byte that of release_c50a599 (23,976 cells, 5,773 registers); the partition's synthesis was not redone, its inputs unchanged"
