# Dahabeah-DPD release 2.0 sign-off configuration: the 1,000 MHz grade
#
# The grade is release 1.2's function with its own ID version field, implemented again from synthesis
# at a 1,000 ps core clock in the die and with the pins of release 1.0. Its design file names the RTL
# and bench with the patches of patches/2.0 applied and the grade's periods, which it takes from the
# grade's functional constraints (make grade-synth writes it under build/dpd_1000). Everything but the
# design, the limits, [files], the constraints of each mode, the scan ports' functional budget and
# [frozen] repeats signoff/dpd.toml.
include = "signoff/dpd_1000.limits.toml"
name = "dpd-1000"
design = "build/dpd_1000/design.json"

# The layout under test; make test-id-1.2 names the 1.2 layout here
[vars]
grade = "build/dpd_1000"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[files]
synth = "build/dpd_1000/1_synth.v"
odb = "$grade/6_final.odb"
gds = "$grade/6_final.gds"

# The grade takes the 850 MHz block's place in the top floorplan: its die and every pin are release 1.0's
[frozen]
start = "build/dpd/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,000 MHz grade is implemented again from synthesis in the die and with the pins of release 1.0, so that it takes the 850 MHz block's place in the top floorplan; its cells, clock trees and wires are its own"

[[mode]]
name = "func"
sdc = ["constraints/1000/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1000/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain"

# Ports the specification gives no budget in a mode: the scan ports in func (the shift budget's
# share of the grade's period, 2.0 of 5.0 ns), the functional ports in shift, and the drivers of
# the clocks and resets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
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
