# Global placement

source flow/open.tcl
open_design $build_dir/3_pdn.odb

# Routing layers and the congestion model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

grade_hook global_place

# Place timing-driven
global_placement -timing_driven -density $place_density

save_stage 4_1_global
