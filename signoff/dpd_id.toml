# Dahabeah-DPD release 1.2 sign-off configuration: the ID version field, by ECO on the 1.1 layout
#
# Everything but the design, [files], [vars], [frozen] and the goals repeats signoff/dpd.toml. The
# design is the RTL and bench with the patches of eco/1.2 applied (make eco-1.2 writes them under
# build/dpd_id), and [frozen] compares the 1.2 layout with the 1.1 final database.
include = "signoff/dpd.limits.toml"
name = "dpd-id"
design = "build/dpd_id/design.json"

[vars]
id = "build/dpd_id"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The reference netlist is the patched RTL synthesized with the 1.0 script
[files]
synth = "build/dpd_id/1_synth.v"
odb = "$id/6_final.odb"
gds = "$id/6_final.gds"

# The ECO sets bit 5 of the ID register's version field (0x44504401 to 0x44504421). flow/eco_id.py
# chooses the edit by function: one AND2 gate (eco_id_and_5) on the register-value input of
# resp_rdata[5]'s read gate, with the decode of register number 0 (low at register 0), proved equal
# to the synthesis of the patched RTL for all 32 read-data bits. It stands on three filler cells
# next to the gate that it feeds, whose six sites it fills exactly. Three nets are routed again on
# M1 to M5 and the vias V1 to V4 (flow/eco_net_diff.py lists them): the new gate's output and its
# two inputs. The decode net is the only net of the layout with that function, and the 1.1 layout
# routes it up to M5, so M5 and V4 are not held, as the 1.1 ECO does not hold them either.
# `layers` names the layers held unchanged: M6 to M9 and the vias V5 to V9.
# base_layers and logic are not kept, since a cell is added to the read logic, and netlist is not
# kept, since the gate adds a net and moves a pin. The three displaced fillers need no exception: placement and the
# cell figures leave fill cells out.
[frozen]
start = "build/dpd_eco/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.2 is a functional ECO on the 1.1 layout that adds one AND2 gate (eco_id_and_5) to the read logic of ID bit 5, on the sites of three removed filler cells, and routes three nets again on M1 to M5, among them the decode of register number 0, which the 1.1 layout routes up to M5; M6 to M9 stay as the 1.1 ECO leaves them"

# One gate for the one version bit turned on, on the three fillers whose sites it takes exactly, so
# no filler is added; the removed fillers are not counted
[[goal]]
figure = "cells_added"
max = 1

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
