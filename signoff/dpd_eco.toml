# Dahabeah-DPD release 1.1 sign-off configuration: the metal-only clock ECO on the 1.0 layout
#
# Everything but [files], [vars], [frozen] and the goals repeats signoff/dpd.toml, which stays as
# release 1.0 signed it off. [frozen] compares the ECO layout with the 1.0 final database.
include = "signoff/dpd.limits.toml"
name = "dpd-eco"
design = "design.json"

[vars]
eco = "build/dpd_eco"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The netlist to compare is 1.0's synthesis: the ECO changes no function
[files]
synth = "build/dpd/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO moves the root of the axi_clk tree from the last buffer of the delay chain at the
# axi_clk pin to the buffer before it, and routes the two changed nets again on M1 to M5 and the
# vias V1 to V4 between them (flow/eco_net_diff.py lists them). Every cell keeps its master and
# place, so the base layers, placement, logic, ports, pins and outline hold. The netlist does not:
# one clock pin changes net.
# `layers` names the layers held unchanged: M6 to M9 and the vias V5 to V9, the supply grid's and
# the top's layers, which the ECO does not touch.
# clock_tree is kept with two exceptions, which are the edit itself:
#   clkbuf_0_axi_clk      the root buffer of the axi_clk tree, now driven by axi_clk_delay_13389
#   axi_clk_delay_03388   the skipped last buffer of the chain, whose output has no load now
[frozen]
start = "build/dpd/6_final.odb"
keep = ["base_layers", "placement", "logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["clkbuf_0_axi_clk", "axi_clk_delay_03388"]
reason = "release 1.1 is a metal-only ECO that feeds the axi_clk tree's root buffer (clkbuf_0_axi_clk) one buffer earlier along its delay chain, so the root changes driver and the chain's last buffer (axi_clk_delay_03388) leaves the tree with its input still connected"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain"

# Ports the specification gives no budget in a mode: the scan ports in func, the
# functional ports in shift, and the drivers of the clocks and resets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "s_axis_ref*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "s_axis_obs*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Ports that the specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["coef_index[5]"]
reason = "the unknown index counts 0 to 31, so bit 5 is always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0b00) or SLVERR (0b10) only"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored"
