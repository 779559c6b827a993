# Solver stage timing at SS

set build $::env(BUILD)

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}

# Constraints of both netlists: 850 MHz with the setup uncertainty and a 5% late derate
# on the data path. Macro data arrives 240 ps into the cycle (218 ps typical, derated by
# 10%) and passes the wrapper's hold mux. pipe_en comes from the sequencer's register.
proc constrain {} {
  create_clock -name core_clk -period 1176 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_timing_derate -late -data 1.05
  set_input_delay 300 -clock core_clk [get_ports rd_data*]
  set_input_delay 250 -clock core_clk [get_ports {pipe_en solve_active loading* rst test_en}]
  set_output_delay 400 -clock core_clk [get_ports {rd_en* rd_addr* wr_en* wr_addr* wr_data*}]
  set_output_delay 300 -clock core_clk [get_ports {coef_* solve_done pivot_error error_column*}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
  set_load 4 [all_outputs]
}

# Solver with the multiply-add as a black box: its own registers and outputs, and the
# latest operand arrival at the multiply-add's inputs
read_verilog $build/solver_own.v
link_design solver_ctrl
constrain
set path [find_timing_paths -path_delay max -group_path_count 1]
if {[llength $path] == 0} {
  puts "FAIL no timed path in the solver"
  exit 1
}
puts [format "solver registers and outputs: worst slack %.1f ps" [get_property $path slack]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/own_paths.txt
set operand_pins [get_pins -quiet {u_fma/a[*] u_fma/b[*] u_fma/c[*]}]
if {[llength $operand_pins] != 96} {
  puts "FAIL found [llength $operand_pins] operand pins, expected 96"
  exit 1
}
set path [find_timing_paths -path_delay max -unconstrained -to $operand_pins -group_path_count 1]
if {[llength $path] == 0} {
  puts "FAIL no path to the operand pins"
  exit 1
}
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts [format "operand select: latest arrival %.1f ps, budget about 1000 ps" $arrival]
report_checks -path_delay max -unconstrained -to $operand_pins -digits 1 > $build/operand_path.txt

# Flat netlist with the multiply-add, whose stages are timed by its own bench
read_verilog $build/solver_ctrl.v
link_design solver_ctrl
constrain
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/worst_paths.txt
puts [format "flat with the multiply-add: worst slack %.1f ps" [get_property [find_timing_paths -path_delay max] slack]]
exit
