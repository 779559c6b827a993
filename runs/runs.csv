run,date,commit,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,util_pct,cells,notes
2026-12-24-first-placement-l3,2026-12-24,12a4a74,3,place,58.3,0.0,,,,26254.3,51.8,76788,ideal clocks at SS func; working tree with the flow scripts; hold routing and DRC not run
2026-12-24-first-placement-l2,2026-12-24,115dc73,2,place,41.0,0.0,,,,23724.6,51.9,67352,ideal clocks at SS func; working tree with the flow scripts; hold routing and DRC not run
2026-12-24-clock-tree-and-route-cts,2026-12-24,66696fc,2,cts,-0.8,-0.8,14.8,,,23724.6,55.5,74221,propagated clocks placement estimate SS and FF; hold is the worse of SS 16.4 and FF 14.8; 4814 hold buffers; working tree with the new flow scripts
2026-12-24-clock-tree-and-route-grt,2026-12-24,66696fc,2,grt,0.8,0.0,10.8,0,,23724.6,55.6,74619,global route estimate SS and FF; hold is FF; 378 hold buffers; working tree
2026-12-24-clock-tree-and-route-route,2026-12-24,66696fc,2,route,,,,0,0,23724.6,55.6,74619,detailed route 43 min; 16965 violations after the first pass and 0 after the seventh; 0 antenna violations
2026-12-24-clock-tree-and-route-final,2026-12-24,66696fc,2,final,28.0,0.0,6.3,0,0,23724.6,55.6,74619,sign-off extraction worst over func and shift at SS TT FF; hold is FF; electrical fails with 24 slew pins up to 354.2 ps at SS
2026-12-24-power-grid-estimate,2026-12-24,aab7265,2,pdn,,,,,,23724.6,55.6,74619,scratch static drop of the new grid rebuilt on the routed layout of 66696fc: 1.25% VDD and 1.15% VSS against 5.45% and 6.16% for the old grid
2026-12-24-signoff-from-clean-checkout-grt,2026-12-24,aab7265,2,grt,-0.1,-0.1,11.7,0,,23724.6,55.7,74755,clean checkout; global route estimate SS and FF; hold is FF
2026-12-24-signoff-from-clean-checkout-route,2026-12-24,aab7265,2,route,,,,0,0,23724.6,55.7,74755,clean checkout; detailed route 48 min; 16985 violations after the first pass and 0 after the seventh
2026-12-24-signoff-from-clean-checkout-final,2026-12-24,aab7265,2,final,41.6,0.0,7.2,0,0,23724.6,55.7,74755,clean checkout make signoff; SIGNOFF FAIL on stale IR pending rows (drop 1.25% VDD 1.15% VSS) and 5 slew pins up to 322.2 ps at SS
2026-12-24-signoff-from-clean-checkout-eco,2026-12-24,2ca5332,2,final,41.6,0.0,7.2,0,0,23724.6,55.7,74755,working tree of 2ca5332 with the ECO applied to a fresh database; one SLVT swap; make signoff SIGNOFF_FLAGS=--record SIGNOFF PASS
2026-12-24-signoff-from-clean-checkout-release,2026-12-24,64e3329,2,final,41.6,0.0,7.2,0,0,23724.6,55.7,74755,clean checkout make signoff in 1 h 21 min; SIGNOFF PASS with record compared; every own check passed
2026-12-24-clock-tree-balance-cts,2026-12-24,1472ac7,2,cts,21.1,0.0,14.7,,,23724.6,54.1,70909,propagated clocks placement estimate SS and FF; hold is FF; 2281 hold buffers; core_clk skew 36.8 ps SS; working tree with the balanced tree and scan order
2026-12-24-clock-tree-balance-grt,2026-12-24,1472ac7,2,grt,1.6,0.0,8.1,0,,23724.6,54.1,70979,global route estimate SS and FF; hold is FF; 65 hold buffers; working tree
2026-12-24-clock-tree-balance-full,2026-12-24,1472ac7,2,signoff,41.5,0.0,6.7,0,0,23724.6,54.1,70979,make signoff of the working tree in an empty build folder (not a clean checkout); every check but record passed and record was renewed; clock-tree slew 70.8 ps SS; IR 1.35%
2026-12-24-release-1.0,2026-12-24,198a3f1,2,signoff,41.5,0.0,6.7,0,0,23724.6,54.1,70979,clean checkout make signoff in 1 h 35 min; SIGNOFF PASS 28 with lock; every own check passed; every figure equal to the working-tree run; signoff run --release PASS 29 with nothing open
2026-12-24-release-1.1,2026-12-24,e330624,2,signoff,41.5,0.0,7.5,0,0,23724.6,54.1,70979,metal-only clock ECO on the 1.0 layout; clean checkout make signoff in 2 h 12 min: 1.0 SIGNOFF PASS 29 and ECO SIGNOFF PASS 30 with frozen; 2 nets rerouted; skew tolerance 20.3 ps late and 27.4 ps early at FF; every own check passed on both layouts
2026-12-25-release-1.2,2026-12-25,8ca5585,2,signoff,41.5,0.0,7.5,0,0,23724.6,54.1,70980,functional ECO on the 1.1 layout: ID reads 0x44504421; 1 OR2 gate on 3 filler sites; 4 nets rerouted on M1 to M3; clean checkout make signoff: 1.0 PASS 29; 1.1 PASS 30 (same DEF); 1.2 PASS 30 with equiv and frozen; every own check passed on all three layouts; --release PASS 30
2026-12-25-grade-first-placement,2026-12-25,c5d9b7d,2,place,0.4,0.0,,,,23724.6,52.6,69172,1000 MHz grade; ideal clocks at SS func; no SLVT; macro reads +58.2 ps; macro writes +233.5 ps; ports +170.1 ps
2026-12-25-grade-first-placement-grt,2026-12-25,c5d9b7d,2,grt,-2.5,-5.0,13.2,0,,23724.6,54.9,72986,1000 MHz grade; global route estimate SS and FF; hold is FF; 0.9% SLVT; went on to detailed routing
2026-12-25-grade-first-route,2026-12-25,f7cbfb1,2,signoff,13.5,0.0,3.4,0,0,23724.6,54.9,72986,1000 MHz grade first routed layout; SIGNOFF PASS 29; own checks failed: clock-tree slew 81.1 ps; axi_clk 34.8 ps behind core_clk at SS; FF late skew tolerance 3.4 ps
2026-12-25-release-2.0,2026-12-25,127a2e8,2,signoff,13.3,0.0,6.6,0,0,23724.6,54.9,72976,clean checkout make signoff: 1.0 PASS 29 (DEF equal to release); 1.1 PASS 30; 1.2 PASS 30; grade second layout 29 passed and record missing then PASS 29 with --record; grade own checks pass but FF late skew tolerance 12.4 ps of 15
2026-12-25-release-2.0-third-layout,2026-12-25,52959e0,2,signoff,13.6,0.0,5.6,0,0,23724.6,54.9,73007,1000 MHz grade third layout (tree stage of 2c8fcc1) rebuilt in the clean checkout; SIGNOFF PASS 29 with --record; every own check passed; FF skew tolerance 27.8 ps late and 31.2 ps early; --release PASS 30
2026-12-25-lanes3-first-placement,2026-12-25,72700cd,3,place,53.7,0.0,,,,26268.2,51.7,76569,three-lane derivative; own outline 206.55 x 130.68 um (26991.95 um2); tap register as a fixed array 27.86 x 28.08 um; ideal clocks at SS func; no SLVT; spine and pipe_en classes over 700 ps
2026-12-25-lanes3-first-placement-grt,2026-12-25,7e81e2c,3,grt,0.3,0.0,14.9,0,,26268.2,53.7,80109,three-lane derivative; global route estimate SS and FF; hold is FF; six clock drivers to SLVT and three clock nets split in the tree stage; went on to detailed routing
2026-12-25-lanes3-first-route,2026-12-25,227388f,3,signoff,37.1,0.0,5.5,0,0,26268.2,53.7,80109,three-lane derivative first routed layout; SIGNOFF FAIL 29 passed and record failed (no row yet); every own check passed; ECO stage swapped one clock driver (83.0 ps); clock slew 79.4 ps; core_clk skew 50.7 ps SS; FF skew tolerance 50.3 ps late and 29.8 ps early; route peak 27.1 GB
2026-12-25-lanes3-closure-grt,2026-12-25,5dc57df,3,grt,1.4,0.0,15.0,0,,26268.2,53.7,80120,three-lane derivative rebuilt from the tree stage; clock slew judged on a global route (3 SLVT swaps and 2 second drivers) and branch trim (24 changes); hold is FF; went on to detailed routing
2026-12-25-lanes3-closure,2026-12-25,5dc57df,3,signoff,47.9,0.0,4.3,0,0,26268.2,53.7,80120,three-lane derivative signed off; SIGNOFF PASS 29 with --record; every own check passed; ECO stage swapped nothing; clock slew 57.5 ps SS; core_clk skew 38.2 ps SS and 22.8 ps FF; FF skew tolerance 50.4 ps late and 28.3 ps early; route 43 min 9 s peak 27.1 GB; 818 router rule markers all at tile edges
2026-12-25-release-3.0,2026-12-25,b190811,3,signoff,47.9,0.0,4.3,0,0,26268.2,53.7,80120,clean checkout make signoff of every release in 4 h 32 min at commits afe3683 to b190811 (three make defects found and fixed: double route; frozen reference not built; three sign-off runs out of memory); 1.0 PASS 29 DEF equal to release; 1.1 PASS 30; 1.2 PASS 30; 2.0 killed routing check then PASS 30 by make signoff-2.0; 3.0 PASS 30 and PASS 30 with --release; every own check passed; derivative final odb byte-equal to the closure layout; routes 42:21 26.9 GB / 39:15 24.6 GB / 41:09 24.2 GB
2026-12-26-mended-rtl-1.0,2026-12-26,9dbe75a,2,signoff,33.2,0.0,2.2,0,0,23724.6,54.2,71248,mended RTL (3179ed8) release 1.0 rebuilt in one build over 3179ed8 to 9dbe75a; SIGNOFF PASS 28 with --record and 29 with --release; own checks pass but check-views-top (s_axis_ref2_tvalid 8.1 ps against 8); tree-stage clock-slew step 5 SLVT drivers and 6 second drivers; ECO 4 axi_clk delay buffers to SLVT (hold -0.1 to +2.2 ps FF); core_clk skew 56.9 ps SS; route 43:55 24.5 GB; 1.1 ECO routed on M5 at most (3a5bd80) SIGNOFF PASS 29 with --record and 30 with --release, tolerance 15.7 and 32.0 ps at FF; 1.2 ECO stopped (no OA21/AND3 read gate for bit 5)
2026-12-26-mended-rtl-2.0,2026-12-26,9dbe75a,2,signoff,2.3,0.0,6.6,0,0,23724.6,54.8,72834,mended RTL 1000 MHz grade from synthesis; SIGNOFF PASS 29 with --record and 30 with --release; every own check passed; ECO one XOR2x2 to SLVT for setup (-1.0 to +2.3 ps SS); tolerance 26.2 and 32.1 ps at FF; route 40:57 24.3 GB; make grade at 9dbe75a rebuilt byte-equal databases
2026-12-26-mended-rtl-3.0,2026-12-26,9dbe75a,3,signoff,37.6,0.0,10.2,0,0,26268.2,53.8,80473,mended RTL three-lane derivative from synthesis; SIGNOFF PASS 29 with --record and 30 with --release; every own check passed; ECO swapped nothing; tolerance 38.7 and 31.6 ps at FF; core_clk skew 47.2 ps SS; route 53:29 26.4 GB; make lanes3 at 9dbe75a rebuilt byte-equal databases
2026-12-26-release-1.2-mended,2026-12-26,9f8c4fd,2,signoff,33.2,0.0,2.2,0,0,23724.6,54.2,71249,release 1.2 on the mended 1.1 layout by the ECO of dce4571 (one AND2 chosen by function and proved; 4 nets on M1 to M4; M5 to M9 held); SIGNOFF PASS 29 with --record and 30 with --release; views rewritten with the port driver slew at every input (9f8c4fd); make signoff in one piece on the build: 1.0 29 / 1.1 30 / 1.2 30 / 2.0 30 / 3.0 30 with every own check passing; views-top worst +4.3 ps (was +8.1); 1 h 38 min 22 s; memory peak 26.1 GB
2026-12-26-two-lane-skew,2026-12-26,dae980f,2,signoff,31.6,0.0,3.3,0,0,23724.6,54.2,71262,two-lane tree stage trims its branches after the slew step with branches over 256 registers split into subtrees (a269919); 1.0 from its tree stage on the mended-RTL build then the 1.1 and 1.2 ECOs; core_clk register skew 44.7 ps SS and 32.9 ps FF (was 56.9 and 32.6); SIGNOFF PASS 1.0 28/29 1.1 29/30 1.2 29/30 with --record/--release; every own check passed; tolerance 16.0 and 23.6 ps at FF (1.1 and 1.2); ECO stage judged one corner a session (62a6fc1); 1.2 edit on M1 to M5 (dae980f); 2.0 and 3.0 tree and ECO stages rerun byte-equal; route 39:53; make signoff at 2a6f0ff on the build: 1.0 29 / 1.1 30 / 1.2 30 / 2.0 30 / 3.0 30 with every own check passing in 1 h 17 min 5 s, memory peak 28.3 GiB
