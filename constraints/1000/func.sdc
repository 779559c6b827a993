# 1,000 MHz grade: functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

# Clock tree slew
set_max_transition -clock_path 80 [all_clocks]

# Scan off
# Shift is off in this mode, so the scan enable is held low and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/1000/common.sdc

# Scan ports
# The chain ends carry no data in this mode. They keep the shift budget's share of the period
# (2.0 of 5.0 ns), so the first and last flop of each chain stay timed.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_axi_inputs [get_ports {scan_in[15]}]
set scan_axi_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core_io -min 0 $scan_core_inputs
set_input_delay {*}$core_io -max 400 $scan_core_inputs
set_output_delay {*}$core_io -min 0 $scan_core_outputs
set_output_delay {*}$core_io -max 400 $scan_core_outputs
set_input_delay {*}$axi_io -min 0 $scan_axi_inputs
set_input_delay {*}$axi_io -max 800 $scan_axi_inputs
set_output_delay {*}$axi_io -min 0 $scan_axi_outputs
set_output_delay {*}$axi_io -max 800 $scan_axi_outputs
