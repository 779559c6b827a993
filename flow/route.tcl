# Detailed route

source flow/open.tcl
set ::clock_tree_built 1
open_design $build_dir/5_2_grt.odb $repair_corners
set block [ord::get_db_block]

# Route from the global route's guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_guides $build_dir/5_2_grt.guide
detailed_route \
  -output_drc $build_dir/5_3_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Check antennas
# ASAP7 has no antenna rules, so this must find nothing, and it still runs so that a changed LEF shows.
check_antennas -report_file $build_dir/5_3_route_antenna.rpt

save_stage 5_3_route
