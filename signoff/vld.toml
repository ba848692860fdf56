include = "signoff/vld.limits.toml"
design = "design.json"

# axil_clk is clk divided by two outside the block, with a fixed phase.
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/vld.v"
def = "build/flow/place.def"
gds = "build/flow/vld.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vld_func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/vld_sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vld_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the RTL declares the ports and ties the outputs low"

# MACROS
# The kit's register file models have other ports, so each macro names the project's own model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
