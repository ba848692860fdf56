include = "signoff/vld.limits.toml"
design = "design.json"

# axil_clk is clk divided by two outside the block, with a fixed phase.
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/vld.v"
def = "build/flow/final.def"
gds = "build/flow/vld.gds"

# POWER
# Bumps of 16 um stand on a 40 um grid, columns at x = 16, 56, 96, 136 and 176 um and rows at y = 20, 60
# and 100 um, so that the east column stands over the coefficient store: VSS seven, VDD_SW six and VDD_AON
# two, in the always-on row, which holds its load. Each bump feeds every M9 strap of its net with at least
# half its width under it, at points 2 um apart along it. The straps stand at x = 2 um (VSS), 6 um
# (VDD_SW) and 10 um (VDD_AON) plus multiples of the pitch, 8 um in the switched area and 12 um in the
# always-on area.
[power]
# Activity is taken over the middle half of the workload's macroblocks, the window in which the bench
# measures its steady state, so that the reset, the firmware load and the idle tail do not dilute the peak.
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
sources.VDD_SW = [
    ["M9", 14.0, 13.0], ["M9", 14.0, 15.0], ["M9", 14.0, 17.0], ["M9", 14.0, 19.0],
    ["M9", 14.0, 21.0], ["M9", 14.0, 23.0], ["M9", 14.0, 25.0], ["M9", 14.0, 27.0],
    ["M9", 22.0, 13.0], ["M9", 22.0, 15.0], ["M9", 22.0, 17.0], ["M9", 22.0, 19.0],
    ["M9", 22.0, 21.0], ["M9", 22.0, 23.0], ["M9", 22.0, 25.0], ["M9", 22.0, 27.0],
    ["M9", 54.0, 53.0], ["M9", 54.0, 55.0], ["M9", 54.0, 57.0], ["M9", 54.0, 59.0],
    ["M9", 54.0, 61.0], ["M9", 54.0, 63.0], ["M9", 54.0, 65.0], ["M9", 54.0, 67.0],
    ["M9", 62.0, 53.0], ["M9", 62.0, 55.0], ["M9", 62.0, 57.0], ["M9", 62.0, 59.0],
    ["M9", 62.0, 61.0], ["M9", 62.0, 63.0], ["M9", 62.0, 65.0], ["M9", 62.0, 67.0],
    ["M9", 174.0, 53.0], ["M9", 174.0, 55.0], ["M9", 174.0, 57.0], ["M9", 174.0, 59.0],
    ["M9", 174.0, 61.0], ["M9", 174.0, 63.0], ["M9", 174.0, 65.0], ["M9", 174.0, 67.0],
    ["M9", 182.0, 53.0], ["M9", 182.0, 55.0], ["M9", 182.0, 57.0], ["M9", 182.0, 59.0],
    ["M9", 182.0, 61.0], ["M9", 182.0, 63.0], ["M9", 182.0, 65.0], ["M9", 182.0, 67.0],
    ["M9", 14.0, 93.0], ["M9", 14.0, 95.0], ["M9", 14.0, 97.0], ["M9", 14.0, 99.0],
    ["M9", 14.0, 101.0], ["M9", 14.0, 103.0], ["M9", 14.0, 105.0], ["M9", 14.0, 107.0],
    ["M9", 22.0, 93.0], ["M9", 22.0, 95.0], ["M9", 22.0, 97.0], ["M9", 22.0, 99.0],
    ["M9", 22.0, 101.0], ["M9", 22.0, 103.0], ["M9", 22.0, 105.0], ["M9", 22.0, 107.0],
    ["M9", 94.0, 93.0], ["M9", 94.0, 95.0], ["M9", 94.0, 97.0], ["M9", 94.0, 99.0],
    ["M9", 94.0, 101.0], ["M9", 94.0, 103.0], ["M9", 94.0, 105.0], ["M9", 94.0, 107.0],
    ["M9", 102.0, 93.0], ["M9", 102.0, 95.0], ["M9", 102.0, 97.0], ["M9", 102.0, 99.0],
    ["M9", 102.0, 101.0], ["M9", 102.0, 103.0], ["M9", 102.0, 105.0], ["M9", 102.0, 107.0],
    ["M9", 134.0, 93.0], ["M9", 134.0, 95.0], ["M9", 134.0, 97.0], ["M9", 134.0, 99.0],
    ["M9", 134.0, 101.0], ["M9", 134.0, 103.0], ["M9", 134.0, 105.0], ["M9", 134.0, 107.0],
    ["M9", 142.0, 93.0], ["M9", 142.0, 95.0], ["M9", 142.0, 97.0], ["M9", 142.0, 99.0],
    ["M9", 142.0, 101.0], ["M9", 142.0, 103.0], ["M9", 142.0, 105.0], ["M9", 142.0, 107.0],
]
sources.VDD_AON = [
    ["M9", 94.0, 13.0], ["M9", 94.0, 15.0], ["M9", 94.0, 17.0], ["M9", 94.0, 19.0],
    ["M9", 94.0, 21.0], ["M9", 94.0, 23.0], ["M9", 94.0, 25.0], ["M9", 94.0, 27.0],
    ["M9", 178.0, 13.0], ["M9", 178.0, 15.0], ["M9", 178.0, 17.0], ["M9", 178.0, 19.0],
    ["M9", 178.0, 21.0], ["M9", 178.0, 23.0], ["M9", 178.0, 25.0], ["M9", 178.0, 27.0],
]
sources.VSS = [
    ["M9", 50.0, 13.0], ["M9", 50.0, 15.0], ["M9", 50.0, 17.0], ["M9", 50.0, 19.0],
    ["M9", 50.0, 21.0], ["M9", 50.0, 23.0], ["M9", 50.0, 25.0], ["M9", 50.0, 27.0],
    ["M9", 58.0, 13.0], ["M9", 58.0, 15.0], ["M9", 58.0, 17.0], ["M9", 58.0, 19.0],
    ["M9", 58.0, 21.0], ["M9", 58.0, 23.0], ["M9", 58.0, 25.0], ["M9", 58.0, 27.0],
    ["M9", 134.0, 13.0], ["M9", 134.0, 15.0], ["M9", 134.0, 17.0], ["M9", 134.0, 19.0],
    ["M9", 134.0, 21.0], ["M9", 134.0, 23.0], ["M9", 134.0, 25.0], ["M9", 134.0, 27.0],
    ["M9", 10.0, 53.0], ["M9", 10.0, 55.0], ["M9", 10.0, 57.0], ["M9", 10.0, 59.0],
    ["M9", 10.0, 61.0], ["M9", 10.0, 63.0], ["M9", 10.0, 65.0], ["M9", 10.0, 67.0],
    ["M9", 18.0, 53.0], ["M9", 18.0, 55.0], ["M9", 18.0, 57.0], ["M9", 18.0, 59.0],
    ["M9", 18.0, 61.0], ["M9", 18.0, 63.0], ["M9", 18.0, 65.0], ["M9", 18.0, 67.0],
    ["M9", 90.0, 53.0], ["M9", 90.0, 55.0], ["M9", 90.0, 57.0], ["M9", 90.0, 59.0],
    ["M9", 90.0, 61.0], ["M9", 90.0, 63.0], ["M9", 90.0, 65.0], ["M9", 90.0, 67.0],
    ["M9", 98.0, 53.0], ["M9", 98.0, 55.0], ["M9", 98.0, 57.0], ["M9", 98.0, 59.0],
    ["M9", 98.0, 61.0], ["M9", 98.0, 63.0], ["M9", 98.0, 65.0], ["M9", 98.0, 67.0],
    ["M9", 130.0, 53.0], ["M9", 130.0, 55.0], ["M9", 130.0, 57.0], ["M9", 130.0, 59.0],
    ["M9", 130.0, 61.0], ["M9", 130.0, 63.0], ["M9", 130.0, 65.0], ["M9", 130.0, 67.0],
    ["M9", 138.0, 53.0], ["M9", 138.0, 55.0], ["M9", 138.0, 57.0], ["M9", 138.0, 59.0],
    ["M9", 138.0, 61.0], ["M9", 138.0, 63.0], ["M9", 138.0, 65.0], ["M9", 138.0, 67.0],
    ["M9", 50.0, 93.0], ["M9", 50.0, 95.0], ["M9", 50.0, 97.0], ["M9", 50.0, 99.0],
    ["M9", 50.0, 101.0], ["M9", 50.0, 103.0], ["M9", 50.0, 105.0], ["M9", 50.0, 107.0],
    ["M9", 58.0, 93.0], ["M9", 58.0, 95.0], ["M9", 58.0, 97.0], ["M9", 58.0, 99.0],
    ["M9", 58.0, 101.0], ["M9", 58.0, 103.0], ["M9", 58.0, 105.0], ["M9", 58.0, 107.0],
    ["M9", 170.0, 93.0], ["M9", 170.0, 95.0], ["M9", 170.0, 97.0], ["M9", 170.0, 99.0],
    ["M9", 170.0, 101.0], ["M9", 170.0, 103.0], ["M9", 170.0, 105.0], ["M9", 170.0, 107.0],
    ["M9", 178.0, 93.0], ["M9", 178.0, 95.0], ["M9", 178.0, 97.0], ["M9", 178.0, 99.0],
    ["M9", 178.0, 101.0], ["M9", 178.0, 103.0], ["M9", 178.0, 105.0], ["M9", 178.0, 107.0],
]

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

# FAULTS
# Hazards of this design, each planted in a copy: every one must turn a passing check or own test into a
# failure. The first two undo the long level codes or their range check.
[[fault]]
name = "level_codes_undone"
patch = "tests/faults/level_codes_undone.patch"
fails = "bench"

[[fault]]
name = "level_codes_range_edge"
patch = "tests/faults/level_codes_range_edge.patch"
fails = "bench"

[[fault]]
name = "upf_missing_clamp"
patch = "tests/faults/upf_missing_clamp.patch"
command = "make isolation"
says = "which is not in the UPF"
needs = ["build/synth/vld.v", "build/flow/final.v", "build/flow/final.def"]

[[fault]]
name = "scan_chain_broken"
build = "make check-models && python3 scripts/netlist.py edit build/flow/final.v tests/cases/bad_scan_bypass.txt build/flow/final.v build/checks/models.f"
command = "make scan_shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/final.v", "build/flow/final.def", "build/logs/place.log", "build/synth/vld.v"]

[[fault]]
name = "clamp_enable_reset"
patch = "tests/faults/clamp_enable_reset.patch"
fails = "bench"
release = true

[[fault]]
name = "ready_before_permit"
patch = "tests/faults/ready_before_permit.patch"
fails = "bench"
release = true
