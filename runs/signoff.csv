name,figure,value
dpd,bench_gram_cycles,71709
dpd,bench_gram_lanes,2
dpd,bench_solve_cycles,31423
dpd,cell_area_um2,9929.18
dpd,core_area_um2,23724.6
dpd,die_area_um2,24412.8
dpd,excepted_endpoints,16
dpd,exceptions,4
dpd,gram_lane_cycles,143418
dpd,hold_slack_ns,0.00329
dpd,max_delays_ns,1.176
dpd,period_ns,1.176
dpd,power_mw,79.9777
dpd,setup_slack_ns,0.031649
dpd,synth_cells,69211
dpd,timed_endpoints,35736
dpd,wire_length_um,372843
dpd-1000,bench_gram_cycles,71709
dpd-1000,bench_gram_lanes,2
dpd-1000,bench_solve_cycles,31423
dpd-1000,cell_area_um2,10070
dpd-1000,core_area_um2,23724.6
dpd-1000,die_area_um2,24412.8
dpd-1000,excepted_endpoints,24
dpd-1000,exceptions,5
dpd-1000,gram_lane_cycles,143418
dpd-1000,hold_slack_ns,0.006593
dpd-1000,max_delays_ns,1
dpd-1000,period_ns,1
dpd-1000,power_mw,90.4062
dpd-1000,setup_slack_ns,0.002251
dpd-1000,synth_cells,69050
dpd-1000,timed_endpoints,35736
dpd-1000,wire_length_um,373697
dpd-eco,bench_gram_cycles,71709
dpd-eco,bench_gram_lanes,2
dpd-eco,bench_solve_cycles,31423
dpd-eco,cell_area_um2,9929.18
dpd-eco,core_area_um2,23724.6
dpd-eco,die_area_um2,24412.8
dpd-eco,excepted_endpoints,16
dpd-eco,exceptions,4
dpd-eco,gram_lane_cycles,143418
dpd-eco,hold_slack_ns,0.003292
dpd-eco,max_delays_ns,1.176
dpd-eco,period_ns,1.176
dpd-eco,power_mw,79.9779
dpd-eco,setup_slack_ns,0.031649
dpd-eco,synth_cells,69211
dpd-eco,timed_endpoints,35736
dpd-eco,wire_length_um,372844
dpd-id,bench_gram_cycles,71709
dpd-id,bench_gram_lanes,2
dpd-id,bench_solve_cycles,31423
dpd-id,cell_area_um2,9929.27
dpd-id,core_area_um2,23724.6
dpd-id,die_area_um2,24412.8
dpd-id,excepted_endpoints,16
dpd-id,exceptions,4
dpd-id,gram_lane_cycles,143418
dpd-id,hold_slack_ns,0.003292
dpd-id,max_delays_ns,1.176
dpd-id,period_ns,1.176
dpd-id,power_mw,79.9779
dpd-id,setup_slack_ns,0.031649
dpd-id,synth_cells,69212
dpd-id,timed_endpoints,35736
dpd-id,wire_length_um,372846
dpd-lanes3,bench_gram_cycles,48161
dpd-lanes3,bench_gram_lanes,3
dpd-lanes3,bench_solve_cycles,31423
dpd-lanes3,cell_area_um2,11185.4
dpd-lanes3,core_area_um2,26268.2
dpd-lanes3,die_area_um2,26992
dpd-lanes3,excepted_endpoints,16
dpd-lanes3,exceptions,4
dpd-lanes3,gram_lane_cycles,144483
dpd-lanes3,hold_slack_ns,0.0102
dpd-lanes3,max_delays_ns,1.176
dpd-lanes3,period_ns,1.176
dpd-lanes3,power_mw,81.7719
dpd-lanes3,setup_slack_ns,0.037572
dpd-lanes3,synth_cells,78734
dpd-lanes3,timed_endpoints,38938
dpd-lanes3,wire_length_um,411598
