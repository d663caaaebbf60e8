run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_synthesis,2026-12-20,uncommitted,ecc_channel,synthesis,1,0,,,,35394,7426.2,TRACKER_ENTRIES 64; slack by the synthesis estimate; 33115 cells at 40 entries; SLVT 7.8%; hold not timed
