# Dahabeah-DPD sign-off configuration
include = "signoff/dpd.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
