# Dahabeah-DPD release 3.0 sign-off configuration: the three-lane derivative
#
# The derivative is release 1.2's function at LANES = 3 with its own ID version field, implemented from
# synthesis at 850 MHz in an outline of its own, with release 1.0's ports on the same edges and in the
# same order. Its design file names the RTL and bench with the patches of patches/3.0 applied, which
# also set the top's LANES default to 3 (make lanes3-synth writes it under build/dpd_lanes3).
# Everything but the design, the limits, [files] and [frozen] repeats signoff/dpd.toml.
include = "signoff/dpd_lanes3.limits.toml"
name = "dpd-lanes3"
design = "build/dpd_lanes3/design.json"

# The layout under test; make test-id-3.0 names the 1.2 layout here
[vars]
lanes3 = "build/dpd_lanes3"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[files]
synth = "build/dpd_lanes3/1_synth.v"
odb = "$lanes3/6_final.odb"
gds = "$lanes3/6_final.gds"

# The derivative takes a footprint of its own, but the top's buses keep their topology: every port of
# release 1.0 on the same edge and in the same order along it
[frozen]
start = "build/dpd/6_final.odb"
keep = ["ports", "pin_order"]
reason = "the three-lane derivative has an outline of its own, sized from its synthesis, and places release 1.0's ports on the same edges in the same order at the same fractions of each edge, so that the top's buses keep their topology; its cells, clock trees, wires and pin positions are its own"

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
