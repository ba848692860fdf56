include = ["signoff/vld_eco.limits.toml", "signoff/vld_eco_removed.toml"]
# Release 1.1: the functional change of eco/ on the routed database of release 1.0. The design is the
# patched copy that make writes under build/eco/src, through build/eco/design.json, whose paths count from
# the project's root (make eco-design).
design = "build/eco/design.json"

# axil_clk is clk divided by two outside the block, with a fixed phase.
related_clocks = [["clk", "axil_clk"]]

# The patched copy synthesised again: equivalence proves the ECO's netlist against it.
[files]
synth = "build/eco/synth/vld.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/vld.gds"

# FROZEN
# Against release 1.0's routed layout. The logic and the netlist change by design, and so do the wires
# that the change touches.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.0's cells that the ECO's sweep removed, because they drive nothing once the changed cones are in, leave the placement; signoff/vld_eco_removed.toml lists them and equals the list that the ECO writes"

# The list of removed cells is written by the ECO and committed.
[[rebuilt]]
committed = "signoff/vld_eco_removed.toml"
built = "build/eco/flow/vld_eco_removed.toml"

# ECO TARGETS
# The change is confined to the CAVLC decoder and the window. Against release 1.0's 40,590 placed cells and
# 41,864 nets: no release cell moves, at most 400 cells are added or removed, at most 100 change their cell,
# and at most 1,200 nets are routed again. The released ECO misses three of these; signoff/pending lists
# each with its figure and cause.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1200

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
# failure. The first two undo the change or its range check. Those of release 1.0 are planted in the
# patched copy and judged on the ECO's layout.
[[fault]]
name = "eco_fix_undone"
patch = "tests/faults/eco_fix_undone.patch"
fails = "bench"

[[fault]]
name = "eco_range_edge"
patch = "tests/faults/eco_range_edge.patch"
fails = "bench"

[[fault]]
name = "upf_missing_clamp"
patch = "tests/faults/upf_missing_clamp.patch"
command = "make eco-check-isolation"
says = "which is not in the UPF"
needs = ["build/eco/synth/vld.v", "build/eco/flow/final.v", "build/eco/flow/final.def"]

[[fault]]
name = "scan_chain_broken"
build = "make eco-check-check-models && python3 scripts/netlist.py edit build/eco/flow/final.v tests/cases/bad_scan_bypass.txt build/eco/flow/final.v build/eco/checks/models.f"
command = "make eco-check-scan_shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/eco/flow/final.v", "build/eco/flow/final.def", "build/logs/place.log", "build/eco/synth/vld.v"]

[[fault]]
name = "clamp_enable_reset"
build = "patch -p1 -d build/eco/src < tests/faults/clamp_enable_reset.patch"
fails = "bench"
release = true

[[fault]]
name = "ready_before_permit"
build = "patch -p1 -d build/eco/src < tests/faults/ready_before_permit.patch"
fails = "bench"
release = true
