# Trial timing of the control units at SS

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/control/synth
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach name {fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$name.lib
}

# Budgets of the ports, in ps of the library's time unit
foreach {unit period input_delay output_delay} {
  sequencer 1176 700 0
  dpd_regs 1176 100 0
  coef_out 1176 100 0
  axil_slave 2352 1176 0
  sram_sp_256x32 1176 100 0
  sram_2p_128x64 1176 100 0
} {
  puts "sta: $unit"
  read_verilog $build_dir/$unit.v
  link_design $unit
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty 30 [get_clocks clk]
  set_timing_derate -late 1.05
  set_input_delay $input_delay -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay $output_delay -clock clk [all_outputs]
  set_load 4 [all_outputs]

  # Port budgets that differ from the default above
  if {$unit eq "coef_out"} {
    set_input_delay 425 -clock clk [get_ports coef_ready]
    set_output_delay 425 -clock clk [get_ports {coef_valid coef_index* coef_i* coef_q*}]
  }
  if {$unit eq "axil_slave"} {
    set_input_delay 940 -clock clk [get_ports {s_axi_*valid s_axi_*ready s_axi_*addr* s_axi_wdata* s_axi_wstrb*}]
    set_output_delay 940 -clock clk [get_ports {s_axi_*ready s_axi_*valid s_axi_*resp* s_axi_rdata*}]
  }
  report_checks -path_delay max -fields {slew cap} -digits 1 > $build_dir/$unit.timing
  report_worst_slack -max -digits 1 >> $build_dir/$unit.timing
}
