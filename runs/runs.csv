run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_synthesis,2026-12-20,uncommitted,ecc_channel,synthesis,1,0,,,,35394,7426.2,TRACKER_ENTRIES 64; slack by the synthesis estimate; 33115 cells at 40 entries; SLVT 7.8%; hold not timed
trial_placement_outline,2026-12-20,uncommitted,ecc_channel,placement,-220.8,-11409.0,-7.3,,,38560,8576.8,trial core 64.80 x 252.99 um; first netlist with 32 scan chains; utilization 48.2%; area = cells and register files; hold at FF with ideal clocks
trial_placement,2026-12-20,uncommitted,ecc_channel,placement,-301.6,-59592.9,-7.7,,,39465,8643.0,core 61.344 x 241.11 um; 53 scan chains of at most 230; utilization 54.5%; SLVT 11.3%; write-back choice of the coalescer limits; hold at FF with ideal clocks
