# 1,000 MHz grade: scan shift mode

# Clocks
# Both clock ports carry the 200 MHz scan clock in phase.
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]

# Clock tree slew
set_max_transition -clock_path 80 [all_clocks]

# Scan on
# The scan enable is held high, so every flop shifts and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/1000/common.sdc

# Scan ports
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_axi_inputs [get_ports {scan_in[15]}]
set scan_axi_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core_io -min 0 $scan_core_inputs
set_input_delay {*}$core_io -max 2000 $scan_core_inputs
set_output_delay {*}$core_io -min 0 $scan_core_outputs
set_output_delay {*}$core_io -max 2000 $scan_core_outputs
set_input_delay {*}$axi_io -min 0 $scan_axi_inputs
set_input_delay {*}$axi_io -max 2000 $scan_axi_inputs
set_output_delay {*}$axi_io -min 0 $scan_axi_outputs
set_output_delay {*}$axi_io -max 2000 $scan_axi_outputs
