# Placement repair and legalization

source flow/open.tcl
open_design $build_dir/4_2_scan.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
check_constrained

# Buffer the ports
# buffer_ports skips scan_en because of its case analysis, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm scan_en] getNet] getName] \
  -buffer_name input_scan_en -net_name scan_en_buffered

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup
grade_hook place_before_repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
grade_hook place_after_repair
check_placement
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
check_constrained
set report $build_dir/4_3_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_worst_slack -max
report_tns
report_worst_slack -min
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" [expr {$worst * 1e12}] [expr {$total * 1e12}]]

# Group the endpoints within the margin of failing by unit
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $report_margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit top
  if {![string match */* $endpoint]} {
    set unit ports
  } elseif {[regexp {^([^/]*?)\.} $endpoint -> prefix]} {
    set unit $prefix
  }
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack 0]
  }
  lassign [dict get $units $unit] count least failing
  dict set units $unit [list [incr count] [expr {min($least, $slack)}] [expr {$failing + ($slack < 0)}]]
}
set by_unit [open $build_dir/4_3_place_units.txt w]
puts $by_unit "unit endpoints_within_${report_margin}ps failing worst_ps"
dict for {unit figures} $units {
  lassign $figures count least failing
  puts $by_unit [format "%s %d %d %.1f" $unit $count $failing $least]
  puts [format "place: %-24s %6d endpoints within %g ps, %d failing, worst %.1f ps" $unit $count $report_margin $failing $least]
}
close $by_unit

# Report area and threshold voltage mix
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: core %.1f um2, utilization %.1f%%, %d cells, %.1f%% SLVT" \
  $core_area [expr {100 * $cell_area / $core_area}] $cells [expr {100.0 * $slvt / $cells}]]

save_stage 4_3_place

# Save a picture of the placed block without the supply grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build_dir/4_3_place.png
