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
# Bumps of 16 um stand on a 40 um grid, columns at x = 16, 56, 96, 136, 176 and 216 um and rows at y = 20,
# 60, 100 and 140 um: VSS twelve, VDD_SW ten and VDD_AON two, at x = 136 and 176 um in the always-on row,
# as the floorplan note derives them. Over the store the east column has VDD_SW at the top and VSS below. Each bump feeds every M9 strap of its net with at least half its
# width under the pad, at points 2 um apart along it. The straps stand at x = 2 um (VSS) and 6 um (VDD_SW
# and VDD_AON) plus multiples of 8 um in both areas.
[power]
# Activity is taken over the middle half of the workload's macroblocks, the window in which the bench
# measures its steady state, so that the reset, the firmware load and the idle tail do not dilute the peak.
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
sources.VDD_SW = [
    ["M9", 62.0, 13.0], ["M9", 62.0, 15.0], ["M9", 62.0, 17.0], ["M9", 62.0, 19.0],
    ["M9", 62.0, 21.0], ["M9", 62.0, 23.0], ["M9", 62.0, 25.0], ["M9", 62.0, 27.0],
    ["M9", 54.0, 13.0], ["M9", 54.0, 15.0], ["M9", 54.0, 17.0], ["M9", 54.0, 19.0],
    ["M9", 54.0, 21.0], ["M9", 54.0, 23.0], ["M9", 54.0, 25.0], ["M9", 54.0, 27.0],
    ["M9", 22.0, 53.0], ["M9", 22.0, 55.0], ["M9", 22.0, 57.0], ["M9", 22.0, 59.0],
    ["M9", 22.0, 61.0], ["M9", 22.0, 63.0], ["M9", 22.0, 65.0], ["M9", 22.0, 67.0],
    ["M9", 14.0, 53.0], ["M9", 14.0, 55.0], ["M9", 14.0, 57.0], ["M9", 14.0, 59.0],
    ["M9", 14.0, 61.0], ["M9", 14.0, 63.0], ["M9", 14.0, 65.0], ["M9", 14.0, 67.0],
    ["M9", 102.0, 53.0], ["M9", 102.0, 55.0], ["M9", 102.0, 57.0], ["M9", 102.0, 59.0],
    ["M9", 102.0, 61.0], ["M9", 102.0, 63.0], ["M9", 102.0, 65.0], ["M9", 102.0, 67.0],
    ["M9", 94.0, 53.0], ["M9", 94.0, 55.0], ["M9", 94.0, 57.0], ["M9", 94.0, 59.0],
    ["M9", 94.0, 61.0], ["M9", 94.0, 63.0], ["M9", 94.0, 65.0], ["M9", 94.0, 67.0],
    ["M9", 182.0, 53.0], ["M9", 182.0, 55.0], ["M9", 182.0, 57.0], ["M9", 182.0, 59.0],
    ["M9", 182.0, 61.0], ["M9", 182.0, 63.0], ["M9", 182.0, 65.0], ["M9", 182.0, 67.0],
    ["M9", 174.0, 53.0], ["M9", 174.0, 55.0], ["M9", 174.0, 57.0], ["M9", 174.0, 59.0],
    ["M9", 174.0, 61.0], ["M9", 174.0, 63.0], ["M9", 174.0, 65.0], ["M9", 174.0, 67.0],
    ["M9", 62.0, 93.0], ["M9", 62.0, 95.0], ["M9", 62.0, 97.0], ["M9", 62.0, 99.0],
    ["M9", 62.0, 101.0], ["M9", 62.0, 103.0], ["M9", 62.0, 105.0], ["M9", 62.0, 107.0],
    ["M9", 54.0, 93.0], ["M9", 54.0, 95.0], ["M9", 54.0, 97.0], ["M9", 54.0, 99.0],
    ["M9", 54.0, 101.0], ["M9", 54.0, 103.0], ["M9", 54.0, 105.0], ["M9", 54.0, 107.0],
    ["M9", 142.0, 93.0], ["M9", 142.0, 95.0], ["M9", 142.0, 97.0], ["M9", 142.0, 99.0],
    ["M9", 142.0, 101.0], ["M9", 142.0, 103.0], ["M9", 142.0, 105.0], ["M9", 142.0, 107.0],
    ["M9", 134.0, 93.0], ["M9", 134.0, 95.0], ["M9", 134.0, 97.0], ["M9", 134.0, 99.0],
    ["M9", 134.0, 101.0], ["M9", 134.0, 103.0], ["M9", 134.0, 105.0], ["M9", 134.0, 107.0],
    ["M9", 182.0, 93.0], ["M9", 182.0, 95.0], ["M9", 182.0, 97.0], ["M9", 182.0, 99.0],
    ["M9", 182.0, 101.0], ["M9", 182.0, 103.0], ["M9", 182.0, 105.0], ["M9", 182.0, 107.0],
    ["M9", 174.0, 93.0], ["M9", 174.0, 95.0], ["M9", 174.0, 97.0], ["M9", 174.0, 99.0],
    ["M9", 174.0, 101.0], ["M9", 174.0, 103.0], ["M9", 174.0, 105.0], ["M9", 174.0, 107.0],
    ["M9", 22.0, 133.0], ["M9", 22.0, 135.0], ["M9", 22.0, 137.0], ["M9", 22.0, 139.0],
    ["M9", 22.0, 141.0], ["M9", 22.0, 143.0], ["M9", 22.0, 145.0], ["M9", 22.0, 147.0],
    ["M9", 14.0, 133.0], ["M9", 14.0, 135.0], ["M9", 14.0, 137.0], ["M9", 14.0, 139.0],
    ["M9", 14.0, 141.0], ["M9", 14.0, 143.0], ["M9", 14.0, 145.0], ["M9", 14.0, 147.0],
    ["M9", 102.0, 133.0], ["M9", 102.0, 135.0], ["M9", 102.0, 137.0], ["M9", 102.0, 139.0],
    ["M9", 102.0, 141.0], ["M9", 102.0, 143.0], ["M9", 102.0, 145.0], ["M9", 102.0, 147.0],
    ["M9", 94.0, 133.0], ["M9", 94.0, 135.0], ["M9", 94.0, 137.0], ["M9", 94.0, 139.0],
    ["M9", 94.0, 141.0], ["M9", 94.0, 143.0], ["M9", 94.0, 145.0], ["M9", 94.0, 147.0],
    ["M9", 222.0, 133.0], ["M9", 222.0, 135.0], ["M9", 222.0, 137.0], ["M9", 222.0, 139.0],
    ["M9", 222.0, 141.0], ["M9", 222.0, 143.0], ["M9", 222.0, 145.0], ["M9", 222.0, 147.0],
    ["M9", 214.0, 133.0], ["M9", 214.0, 135.0], ["M9", 214.0, 137.0], ["M9", 214.0, 139.0],
    ["M9", 214.0, 141.0], ["M9", 214.0, 143.0], ["M9", 214.0, 145.0], ["M9", 214.0, 147.0],
]
sources.VDD_AON = [
    ["M9", 142.0, 13.0], ["M9", 142.0, 15.0], ["M9", 142.0, 17.0], ["M9", 142.0, 19.0],
    ["M9", 142.0, 21.0], ["M9", 142.0, 23.0], ["M9", 142.0, 25.0], ["M9", 142.0, 27.0],
    ["M9", 134.0, 13.0], ["M9", 134.0, 15.0], ["M9", 134.0, 17.0], ["M9", 134.0, 19.0],
    ["M9", 134.0, 21.0], ["M9", 134.0, 23.0], ["M9", 134.0, 25.0], ["M9", 134.0, 27.0],
    ["M9", 182.0, 13.0], ["M9", 182.0, 15.0], ["M9", 182.0, 17.0], ["M9", 182.0, 19.0],
    ["M9", 182.0, 21.0], ["M9", 182.0, 23.0], ["M9", 182.0, 25.0], ["M9", 182.0, 27.0],
    ["M9", 174.0, 13.0], ["M9", 174.0, 15.0], ["M9", 174.0, 17.0], ["M9", 174.0, 19.0],
    ["M9", 174.0, 21.0], ["M9", 174.0, 23.0], ["M9", 174.0, 25.0], ["M9", 174.0, 27.0],
]
sources.VSS = [
    ["M9", 18.0, 13.0], ["M9", 18.0, 15.0], ["M9", 18.0, 17.0], ["M9", 18.0, 19.0],
    ["M9", 18.0, 21.0], ["M9", 18.0, 23.0], ["M9", 18.0, 25.0], ["M9", 18.0, 27.0],
    ["M9", 10.0, 13.0], ["M9", 10.0, 15.0], ["M9", 10.0, 17.0], ["M9", 10.0, 19.0],
    ["M9", 10.0, 21.0], ["M9", 10.0, 23.0], ["M9", 10.0, 25.0], ["M9", 10.0, 27.0],
    ["M9", 98.0, 13.0], ["M9", 98.0, 15.0], ["M9", 98.0, 17.0], ["M9", 98.0, 19.0],
    ["M9", 98.0, 21.0], ["M9", 98.0, 23.0], ["M9", 98.0, 25.0], ["M9", 98.0, 27.0],
    ["M9", 90.0, 13.0], ["M9", 90.0, 15.0], ["M9", 90.0, 17.0], ["M9", 90.0, 19.0],
    ["M9", 90.0, 21.0], ["M9", 90.0, 23.0], ["M9", 90.0, 25.0], ["M9", 90.0, 27.0],
    ["M9", 218.0, 13.0], ["M9", 218.0, 15.0], ["M9", 218.0, 17.0], ["M9", 218.0, 19.0],
    ["M9", 218.0, 21.0], ["M9", 218.0, 23.0], ["M9", 218.0, 25.0], ["M9", 218.0, 27.0],
    ["M9", 210.0, 13.0], ["M9", 210.0, 15.0], ["M9", 210.0, 17.0], ["M9", 210.0, 19.0],
    ["M9", 210.0, 21.0], ["M9", 210.0, 23.0], ["M9", 210.0, 25.0], ["M9", 210.0, 27.0],
    ["M9", 58.0, 53.0], ["M9", 58.0, 55.0], ["M9", 58.0, 57.0], ["M9", 58.0, 59.0],
    ["M9", 58.0, 61.0], ["M9", 58.0, 63.0], ["M9", 58.0, 65.0], ["M9", 58.0, 67.0],
    ["M9", 50.0, 53.0], ["M9", 50.0, 55.0], ["M9", 50.0, 57.0], ["M9", 50.0, 59.0],
    ["M9", 50.0, 61.0], ["M9", 50.0, 63.0], ["M9", 50.0, 65.0], ["M9", 50.0, 67.0],
    ["M9", 138.0, 53.0], ["M9", 138.0, 55.0], ["M9", 138.0, 57.0], ["M9", 138.0, 59.0],
    ["M9", 138.0, 61.0], ["M9", 138.0, 63.0], ["M9", 138.0, 65.0], ["M9", 138.0, 67.0],
    ["M9", 130.0, 53.0], ["M9", 130.0, 55.0], ["M9", 130.0, 57.0], ["M9", 130.0, 59.0],
    ["M9", 130.0, 61.0], ["M9", 130.0, 63.0], ["M9", 130.0, 65.0], ["M9", 130.0, 67.0],
    ["M9", 218.0, 53.0], ["M9", 218.0, 55.0], ["M9", 218.0, 57.0], ["M9", 218.0, 59.0],
    ["M9", 218.0, 61.0], ["M9", 218.0, 63.0], ["M9", 218.0, 65.0], ["M9", 218.0, 67.0],
    ["M9", 210.0, 53.0], ["M9", 210.0, 55.0], ["M9", 210.0, 57.0], ["M9", 210.0, 59.0],
    ["M9", 210.0, 61.0], ["M9", 210.0, 63.0], ["M9", 210.0, 65.0], ["M9", 210.0, 67.0],
    ["M9", 18.0, 93.0], ["M9", 18.0, 95.0], ["M9", 18.0, 97.0], ["M9", 18.0, 99.0],
    ["M9", 18.0, 101.0], ["M9", 18.0, 103.0], ["M9", 18.0, 105.0], ["M9", 18.0, 107.0],
    ["M9", 10.0, 93.0], ["M9", 10.0, 95.0], ["M9", 10.0, 97.0], ["M9", 10.0, 99.0],
    ["M9", 10.0, 101.0], ["M9", 10.0, 103.0], ["M9", 10.0, 105.0], ["M9", 10.0, 107.0],
    ["M9", 98.0, 93.0], ["M9", 98.0, 95.0], ["M9", 98.0, 97.0], ["M9", 98.0, 99.0],
    ["M9", 98.0, 101.0], ["M9", 98.0, 103.0], ["M9", 98.0, 105.0], ["M9", 98.0, 107.0],
    ["M9", 90.0, 93.0], ["M9", 90.0, 95.0], ["M9", 90.0, 97.0], ["M9", 90.0, 99.0],
    ["M9", 90.0, 101.0], ["M9", 90.0, 103.0], ["M9", 90.0, 105.0], ["M9", 90.0, 107.0],
    ["M9", 218.0, 93.0], ["M9", 218.0, 95.0], ["M9", 218.0, 97.0], ["M9", 218.0, 99.0],
    ["M9", 218.0, 101.0], ["M9", 218.0, 103.0], ["M9", 218.0, 105.0], ["M9", 218.0, 107.0],
    ["M9", 210.0, 93.0], ["M9", 210.0, 95.0], ["M9", 210.0, 97.0], ["M9", 210.0, 99.0],
    ["M9", 210.0, 101.0], ["M9", 210.0, 103.0], ["M9", 210.0, 105.0], ["M9", 210.0, 107.0],
    ["M9", 58.0, 133.0], ["M9", 58.0, 135.0], ["M9", 58.0, 137.0], ["M9", 58.0, 139.0],
    ["M9", 58.0, 141.0], ["M9", 58.0, 143.0], ["M9", 58.0, 145.0], ["M9", 58.0, 147.0],
    ["M9", 50.0, 133.0], ["M9", 50.0, 135.0], ["M9", 50.0, 137.0], ["M9", 50.0, 139.0],
    ["M9", 50.0, 141.0], ["M9", 50.0, 143.0], ["M9", 50.0, 145.0], ["M9", 50.0, 147.0],
    ["M9", 138.0, 133.0], ["M9", 138.0, 135.0], ["M9", 138.0, 137.0], ["M9", 138.0, 139.0],
    ["M9", 138.0, 141.0], ["M9", 138.0, 143.0], ["M9", 138.0, 145.0], ["M9", 138.0, 147.0],
    ["M9", 130.0, 133.0], ["M9", 130.0, 135.0], ["M9", 130.0, 137.0], ["M9", 130.0, 139.0],
    ["M9", 130.0, 141.0], ["M9", 130.0, 143.0], ["M9", 130.0, 145.0], ["M9", 130.0, 147.0],
    ["M9", 178.0, 133.0], ["M9", 178.0, 135.0], ["M9", 178.0, 137.0], ["M9", 178.0, 139.0],
    ["M9", 178.0, 141.0], ["M9", 178.0, 143.0], ["M9", 178.0, 145.0], ["M9", 178.0, 147.0],
    ["M9", 170.0, 133.0], ["M9", 170.0, 135.0], ["M9", 170.0, 137.0], ["M9", 170.0, 139.0],
    ["M9", 170.0, 141.0], ["M9", 170.0, 143.0], ["M9", 170.0, 145.0], ["M9", 170.0, 147.0],
]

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

[[fault]]
name = "ucode_bank_select"
build = "patch -p1 -d build/wide/src < tests/faults/wide/ucode_bank_select.patch"
fails = "bench"

[[fault]]
name = "upf_missing_clamp"
patch = "tests/faults/wide/upf_missing_clamp.patch"
command = "make wide-check-isolation"
says = "which is not in the UPF"
needs = ["build/wide/build/synth/vld_wide.v", "build/wide/build/flow/final.v", "build/wide/build/flow/final.def"]

# The cell models list paths inside the run folder, so the netlist is edited from there.
[[fault]]
name = "scan_chain_broken"
build = "make wide-check-check-models && cd build/wide/run && python3 scripts/netlist.py edit build/flow/final.v tests/cases/bad_scan_bypass.txt build/flow/final.v build/checks/models.f"
command = "make wide-check-scan_shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/wide/build/flow/final.v", "build/wide/build/flow/final.def", "build/wide/build/logs/place.log", "build/wide/build/synth/vld_wide.v"]
