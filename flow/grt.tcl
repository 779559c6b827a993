# Global route

source flow/open.tcl
set ::clock_tree_built 1
open_design $build_dir/5_1_cts.odb $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route with the placer's layer adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build_dir/5_2_grt_overflow.rpt -verbose

# Repair timing on the routed parasitics
# The scan enable is left free for the repair, so that the shift paths keep their hold repair.
estimate_parasitics -global_routing
report_corners grt_before_repair $repair_corners
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
grade_hook grt_before_repair
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Repair slew again, then timing
# Hold repair puts weak delay cells on long nets, and the extracted slew then came out up to
# 11% over the routed estimate. The slew repair resizes some of those cells, so hold is
# repaired once more after it.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
grade_hook grt_after_repair
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_2_grt_overflow.rpt
set_case_analysis 0 [get_ports scan_en]
check_placement
check_supplies

# Report timing at both corners
estimate_parasitics -global_routing
check_constrained
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/5_2_grt_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  >> $build_dir/5_2_grt_timing.txt
report_corners grt $repair_corners
report_cells grt

save_stage 5_2_grt
write_guides $build_dir/5_2_grt.guide
