include = "signoff/vld_wide.limits.toml"
# The derivative vld_wide: release 1.1's patched copy with the derivative's whole files laid over it, which
# make writes under build/wide/src, read through build/wide/design.json, whose paths count from the
# project's root (make wide-design). Its flow runs in build/wide/run and builds under build/wide/build.
design = "build/wide/design.json"

# axil_clk is clk divided by two outside the block, with a fixed phase.
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/wide/build/synth/vld_wide.v"
def = "build/wide/build/flow/final.def"
gds = "build/wide/build/flow/vld.gds"

# POWER
[power]
# Activity is taken over the middle half of the workload's macroblocks, the window in which the bench
# measures its steady state, so that the reset, the firmware load and the idle tail do not dilute the peak.
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# MODES
# The ports, clocks and modes are those of vld, so its constraints serve unchanged.
[[mode]]
name = "func"
sdc = ["constraints/vld_func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/vld_sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vld_shift.sdc"]

# UNREAD INPUTS
# Registers are 32 bits at word addresses, and every write writes the whole register (the interface
# specification, Register map), so the byte address bits and the write strobes go unread.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "word-addressed registers written whole; the interface specification, Register map"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the RTL declares the ports and ties the outputs low"

# MACROS
# The kit's register file models have other ports, so each macro names the derivative tree's own model.
[[macro]]
name = "fakeram_256x64"
model = ["build/wide/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/wide/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/wide/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/wide/src/tb/models/fakeregfile_128x64.sv"]

# FAULTS
# Hazards of the derivative, each planted in a copy of its tree or its build: every one must turn a passing
# check or own test into a failure. Those of vld apply to the derivative's tree and layout.
[[fault]]
name = "clamp_enable_reset"
build = "patch -p1 -d build/wide/src < tests/faults/clamp_enable_reset.patch"
fails = "bench"
release = true

[[fault]]
name = "ready_before_permit"
build = "patch -p1 -d build/wide/src < tests/faults/ready_before_permit.patch"
fails = "bench"
release = true
