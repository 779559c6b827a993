# Unit timing at the slow corner

set unit $::env(UNIT)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_LVT_SS_nldm_2*.lib.gz]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $out_dir/$unit.v
link_design $unit

# Budget a stage as the block does: 30 ps uncertainty, 40 ps clock OCV and a 5% late derate on data
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 70 [all_clocks]
set_timing_derate -late -data 1.05

# Unit inputs come from registers of the neighbouring unit, outputs go to registers or macro pins
set_input_delay 60 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock core_clk [all_outputs]
set_load 4 [all_outputs]

# Buffer high fanout nets as placement repair would; there are no wires yet
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_max_transition 320 [current_design]
set_max_fanout 24 [current_design]
repair_design

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout slew} -digits 1 > $out_dir/$unit.reg2reg.rpt
report_checks -path_delay max -from [all_inputs] -digits 1 > $out_dir/$unit.input.rpt
report_checks -path_delay max -to [all_outputs] -digits 1 > $out_dir/$unit.output.rpt

# Report the worst arrival and slack of each path group
proc worst {name args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts "$name: no path"
    return 0
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  puts [format "%s: arrival %.0f ps, slack %.0f ps" $name $arrival $slack]
  return $slack
}

puts "unit $unit"
set stage_slack [worst reg2reg -from [all_registers -clock_pins] -to [all_registers -data_pins]]
worst input -from [all_inputs]
worst output -to [all_outputs]

# Fail when a register-to-register stage does not fit
if {$stage_slack < 0} {
  puts "FAIL $unit: register-to-register stage over budget"
  exit 1
}
