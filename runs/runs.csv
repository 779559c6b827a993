run,date,commit,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,util_pct,cells,notes
2026-12-24-first-placement-l3,2026-12-24,12a4a74,3,place,58.3,0.0,,,,26254.3,51.8,76788,ideal clocks at SS func; working tree with the flow scripts; hold routing and DRC not run
2026-12-24-first-placement-l2,2026-12-24,115dc73,2,place,41.0,0.0,,,,23724.6,51.9,67352,ideal clocks at SS func; working tree with the flow scripts; hold routing and DRC not run
2026-12-24-clock-tree-and-route-cts,2026-12-24,66696fc,2,cts,-0.8,-0.8,14.8,,,23724.6,55.5,74221,propagated clocks placement estimate SS and FF; hold is the worse of SS 16.4 and FF 14.8; 4814 hold buffers; working tree with the new flow scripts
2026-12-24-clock-tree-and-route-grt,2026-12-24,66696fc,2,grt,0.8,0.0,10.8,0,,23724.6,55.6,74619,global route estimate SS and FF; hold is FF; 378 hold buffers; working tree
2026-12-24-clock-tree-and-route-route,2026-12-24,66696fc,2,route,,,,0,0,23724.6,55.6,74619,detailed route 43 min; 16965 violations after the first pass and 0 after the seventh; 0 antenna violations
2026-12-24-clock-tree-and-route-final,2026-12-24,66696fc,2,final,28.0,0.0,6.3,0,0,23724.6,55.6,74619,sign-off extraction worst over func and shift at SS TT FF; hold is FF; electrical fails with 24 slew pins up to 354.2 ps at SS
