# Shared constraints of every mode

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# Port drivers and loads
# The hand-off Liberty is written without the driving cell, because write_timing_model would
# count the clock port's driver into every arc.
if {!([info exists ::timing_model_view] && $::timing_model_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Resets
# Both resets are asserted asynchronously and reach only the reset synchronizers, so they get
# a bound of one core period instead of a clocked budget, and no hold or removal check.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
set axi_io [at_mean_arrival axi_clk]

# Reference streams
set ref_inputs [get_ports -filter "direction == input" s_axis_ref*]
set ref_outputs [get_ports -filter "direction == output" s_axis_ref*]
set_input_delay {*}$core_io -min 0 $ref_inputs
set_input_delay {*}$core_io -max 450 $ref_inputs
set_output_delay {*}$core_io -min 0 $ref_outputs
set_output_delay {*}$core_io -max 450 $ref_outputs

# Observation stream
set obs_inputs [get_ports -filter "direction == input" s_axis_obs*]
set obs_outputs [get_ports -filter "direction == output" s_axis_obs*]
set_input_delay {*}$core_io -min 0 $obs_inputs
set_input_delay {*}$core_io -max 520 $obs_inputs
set_output_delay {*}$core_io -min 0 $obs_outputs
set_output_delay {*}$core_io -max 520 $obs_outputs

# Coefficient port
set coef_inputs [get_ports -filter "direction == input" coef_*]
set coef_outputs [get_ports -filter "direction == output" coef_*]
set_input_delay {*}$core_io -min 0 $coef_inputs
set_input_delay {*}$core_io -max 425 $coef_inputs
set_output_delay {*}$core_io -min 0 $coef_outputs
set_output_delay {*}$core_io -max 425 $coef_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_io -min 0 $axi_inputs
set_input_delay {*}$axi_io -max 940 $axi_inputs
set_output_delay {*}$axi_io -min 0 $axi_outputs
set_output_delay {*}$axi_io -max 940 $axi_outputs
