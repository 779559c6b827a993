run,date,commit,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,util_pct,cells,notes
2026-12-24-first-placement-l3,2026-12-24,12a4a74,3,place,58.3,0.0,,,,26254.3,51.8,76788,ideal clocks at SS func; working tree with the flow scripts; hold routing and DRC not run
2026-12-24-first-placement-l2,2026-12-24,115dc73,2,place,41.0,0.0,,,,23724.6,51.9,67352,ideal clocks at SS func; working tree with the flow scripts; hold routing and DRC not run
