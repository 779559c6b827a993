# FP32 multiply-add stage timing at SS

set build $::env(BUILD)

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $build/fp32_fma.v
link_design fp32_fma

# Clock at 850 MHz, with the setup uncertainty and a 5% late derate on the data path
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_timing_derate -late -data 1.05

# Operands come from the solver's select late in the cycle; the result leaves a register
set_input_delay 600 -clock core_clk [get_ports {a[*] b[*] c[*]}]
set_input_delay 300 -clock core_clk [get_ports {pipe_en rst test_en}]
set_output_delay 300 -clock core_clk [get_ports {r[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Report the worst path into each pipeline register, found by its gated clock
set worst_stage ""
set worst_slack 1e9
foreach stage {operand align sum normal result} {
  set clock_pins [get_pins -quiet -of_objects [get_nets ${stage}_clk] -filter "direction == input"]
  set registers [get_cells -quiet -of_objects $clock_pins]
  set endpoints [get_pins -quiet -of_objects $registers -filter "name == D"]
  if {[llength $endpoints] == 0} {
    puts "FAIL no registers found on ${stage}_clk"
    exit 1
  }
  set path [find_timing_paths -path_delay max -to $endpoints -group_path_count 1]
  if {[llength $path] == 0} {
    puts "FAIL no timed path into the $stage register"
    exit 1
  }
  set slack [get_property $path slack]
  puts [format "stage %-8s registers %4d  worst slack %7.1f ps" $stage [llength $endpoints] $slack]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_stage $stage
  }
  report_checks -path_delay max -to $endpoints -format full -digits 1 > $build/path_$stage.txt
}
puts [format "worst stage %s, slack %.1f ps" $worst_stage $worst_slack]
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/worst_paths.txt
exit
