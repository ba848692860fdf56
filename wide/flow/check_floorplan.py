#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TARGETS
MACRO_CHANNEL_UM = 14.0
FLUSH_UM = 0.3
MACRO_COUNT = 16
START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
AON_HEIGHT_UM = 46.5
PIN_SIDE = {"R0": "west", "MY": "east"}
UCODE = r"u_aon\.u_ucode\.u_bank(\d)\.u_macro"
CONTEXT = r"u_core\.u_mv\.u_context\.u_(even|odd)_(low|high)\.u_macro"
LEGAL_ORIENTATIONS = {"N": "R0", "FN": "MY"}
TOP_SIGNAL_LAYER = 7
SCAN_CHAINS = 16
DBU_UM = 0.001
WEST_PORTS = r"s_axis_"
EAST_PORTS = r"m_axis_"
SOUTH_PORTS = r"(s_axil_|pwr_|rst_n$|irq$|scan_|clk$|axil_clk$)"

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def read_def(path):
    with open(path) as f:
        text = f.read()
    design = {"text": text}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = [int(v) / scale for v in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no ROW")
    design["rows"] = [[int(x) / scale, int(y) / scale, orient, int(count), int(height), int(step) / scale]
                      for x, y, orient, count, height, step, _ in rows]
    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            x, y, orient = placed.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            design["components"][name] = (master, None, None, None)
    design["pins"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("no PINS")
    for entry in re.split(r"\n\s*- ", section.group(1)):
        name = entry.split()[0] if entry.split() else ""
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and placed and "USE POWER" not in entry and "USE GROUND" not in entry:
            design["pins"][name.replace("\\", "")] = (layer.group(1) if layer else "", int(placed.group(1)) / scale,
                                                      int(placed.group(2)) / scale)
    region = re.search(r"- AON \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    design["region"] = [int(v) / scale for v in region.groups()] if region else None
    design["aon"] = set()
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if section:
        match = re.search(r"- AON (.*?)(\+ REGION|;)", section.group(1), re.S)
        if match:
            design["aon"] = set(match.group(1).split())
    design["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS")
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1)):
        if not entry.strip():
            continue
        name = entry.split()[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layers = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry)
        design["nets"][name] = (pins, layers)
    return design


def core_box(design):
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[3] * row[5] for row in design["rows"])
    y1 = max(row[1] + 0.27 for row in design["rows"])
    return x0, y0, x1, y1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fake"):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes[name] = (x, y, x + w, y + h, master, orient)
    return boxes


def cell_area(design, sizes, physical):
    total = 0.0
    for master, *_ in design["components"].values():
        if master.startswith("fake"):
            continue
        if not physical and master.startswith("TAPCELL"):
            continue
        w, h = sizes[master]
        total += w * h
    return total


# CHECKS
def frozen(settings):
    sites = settings.get("core_sites", "{}")
    rows = settings.get("core_rows", "{}")
    if sites in ("{}", '""') or rows in ("{}", '""'):
        return None
    return int(sites), int(rows)


def check_outline(design, settings, box):
    margin = float(settings["core_margin"])
    site = float(settings["site_width"])
    row_height = float(settings["row_height"])
    die = design["die"]
    rows = len({round(row[1] / DBU_UM) for row in design["rows"]})
    core_w = box[2] - box[0]
    core_h = box[3] - box[1]
    report(all(abs(a - b) < DBU_UM for a, b in zip(box[:2], (margin, margin))) and
           abs(die[2] - box[2] - margin) < DBU_UM and abs(die[3] - box[3] - margin) < DBU_UM, "outline/margin",
           f"core ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um in a die of {die[2]:.3f} x {die[3]:.3f} um, "
           f"margin {margin} um")
    fixed = frozen(settings)
    if fixed:
        sites, wanted = fixed
        frozen_die = (sites * site + 2 * margin, wanted * row_height + 2 * margin)
        ok = abs(die[2] - frozen_die[0]) < DBU_UM and abs(die[3] - frozen_die[1]) < DBU_UM
        report(ok, "outline/die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, frozen {frozen_die[0]:.3f} x {frozen_die[1]:.3f} um")
        report(rows == wanted, "outline/rows", f"{rows} rows, frozen {wanted}")
        return
    # Before the freeze the core is the least 3:2 rectangle on the site grid that holds the netlist at
    # the starting utilization, so its sides are within a site and a row of 3:2.
    ok = abs(core_w - ASPECT * core_h) <= ASPECT * row_height + site + DBU_UM
    report(ok, "outline/die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_w:.3f} x {core_h:.3f} um, "
           f"sides {core_w / core_h:.3f} to 1, planned {ASPECT} to 1")
    report(abs(rows * row_height - core_h) < DBU_UM, "outline/rows", f"{rows} rows of {row_height} um in a core {core_h:.3f} um tall")


def check_utilization(start, placed, sizes, settings, box):
    core = (box[2] - box[0]) * (box[3] - box[1])
    macros = sum(sizes[m][0] * sizes[m][1] for m, *_ in start["components"].values() if m.startswith("fake"))
    util = (cell_area(start, sizes, False) + macros) / core
    ok = frozen(settings) is not None or abs(util - START_UTILIZATION) <= UTILIZATION_TOLERANCE
    report(ok, "utilization/start", f"{100 * util:.1f}% of the core at the floorplan, "
           f"{100 * START_UTILIZATION:.0f}% planned until the outline is frozen")
    limit = float(settings["max_placed_utilization"])
    util = (cell_area(placed, sizes, True) + macros) / core
    report(util <= limit, "utilization/placed", f"{100 * util:.1f}% with taps and repairs, at most {100 * limit:.0f}%")


def check_macros(design, sizes, box):
    boxes = macro_boxes(design, sizes)
    report(len(boxes) == MACRO_COUNT, "macros/count", f"{len(boxes)} macros")
    for name, (x0, y0, x1, y1, master, orient) in sorted(boxes.items()):
        report(orient in LEGAL_ORIENTATIONS, f"macros/orientation/{name}", f"{orient} ({LEGAL_ORIENTATIONS.get(orient, 'not R0 or MY')})")
        for edge, gap in (("west", x0 - box[0]), ("south", y0 - box[1]), ("east", box[2] - x1), ("north", box[3] - y1)):
            ok = gap <= FLUSH_UM or gap >= MACRO_CHANNEL_UM
            if not ok:
                report(False, f"channels/{name}/{edge}", f"{gap:.2f} um to the core edge")
    names = sorted(boxes)
    worst = None
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ax0, ay0, ax1, ay1 = boxes[a][:4]
            bx0, by0, bx1, by1 = boxes[b][:4]
            overlap_x = min(ax1, bx1) - max(ax0, bx0)
            overlap_y = min(ay1, by1) - max(ay0, by0)
            if overlap_x > DBU_UM and overlap_y > DBU_UM:
                report(False, f"channels/{a}/{b}", "macros overlap")
                continue
            if overlap_y > DBU_UM:
                gap = max(bx0 - ax1, ax0 - bx1)
            elif overlap_x > DBU_UM:
                gap = max(by0 - ay1, ay0 - by1)
            else:
                continue
            if FLUSH_UM < gap < MACRO_CHANNEL_UM:
                report(False, f"channels/{a}/{b}", f"{gap:.2f} um between facing macros")
            elif gap >= MACRO_CHANNEL_UM and (worst is None or gap < worst):
                worst = gap
    report(True, "channels", f"narrowest channel between facing macros {worst if worst is None else round(worst, 2)} um, at least {MACRO_CHANNEL_UM}")


def check_arrangement(design, sizes, box):
    boxes = macro_boxes(design, sizes)
    region = design["region"]

    # Pins toward their logic: the edge that holds a macro's pins faces a channel of at least 14 um.
    facing = 0
    for name, (x0, y0, x1, y1, master, orient) in sorted(boxes.items()):
        side = PIN_SIDE.get(LEGAL_ORIENTATIONS.get(orient))
        if side is None:
            continue
        room = x0 - box[0] if side == "west" else box[2] - x1
        for other, (a0, b0, a1, b1, *_) in boxes.items():
            if other == name or min(y1, b1) - max(y0, b0) <= 0:
                continue
            if side == "west" and a1 <= x0 + FLUSH_UM:
                room = min(room, x0 - a1)
            elif side == "east" and a0 >= x1 - FLUSH_UM:
                room = min(room, a0 - x1)
        if room < MACRO_CHANNEL_UM:
            report(False, f"arrangement/pins/{name}", f"pins on the {side} edge face {room:.2f} um")
        else:
            facing += 1
    report(facing == len(boxes), "arrangement/pins", f"{facing} of {len(boxes)} macros face a channel of {MACRO_CHANNEL_UM} um or more with their pins")

    # Microcode: one row of two facing pairs inside the always-on area.
    ucode = sorted((b for n, b in boxes.items() if re.fullmatch(UCODE, n)), key=lambda b: b[0])
    orients = [LEGAL_ORIENTATIONS.get(b[5]) for b in ucode]
    ok = len(ucode) == 4 and len({round(b[1] / DBU_UM) for b in ucode}) == 1 and orients == ["MY", "R0", "MY", "R0"]
    report(ok, "arrangement/microcode", f"{len(ucode)} macros, west to east {' '.join(str(o) for o in orients)}, "
           f"{'one row' if len({round(b[1] / DBU_UM) for b in ucode}) == 1 else 'not one row'}")

    # Context: each bank a facing pair side by side, the low half west of the high half.
    for bank in ("even", "odd"):
        low = boxes.get(f"u_core.u_mv.u_context.u_{bank}_low.u_macro")
        high = boxes.get(f"u_core.u_mv.u_context.u_{bank}_high.u_macro")
        ok = (low is not None and high is not None and abs(low[1] - high[1]) < DBU_UM and low[2] <= high[0]
              and LEGAL_ORIENTATIONS.get(low[5]) == "MY" and LEGAL_ORIENTATIONS.get(high[5]) == "R0")
        report(ok, f"arrangement/context/{bank}", "a facing pair side by side" if ok else "not a facing pair side by side")

    # Address clamps: every clamp whose output reaches a microcode macro's address or enable pin through
    # at most four gates stands over the back-to-back banks, between the two fetch channels.
    if len(ucode) == 4:
        loads = {}
        for net, (pins, _) in design["nets"].items():
            for inst, pin in pins:
                loads.setdefault(net, []).append((inst, pin))
        output = {}
        for net, (pins, _) in design["nets"].items():
            for inst, pin in pins:
                if pin == "Y":
                    output[inst] = net

        def reaches(net, depth):
            for inst, pin in loads.get(net, []):
                if re.fullmatch(UCODE, inst) and re.match(r"(addr_in|ce_in)", pin):
                    return True
                if depth and inst in output and not re.match(r"(SDF|DFF|ICG)", design["components"].get(inst, ("",))[0]):
                    if reaches(output[inst], depth - 1):
                        return True
            return False

        low, high = ucode[1][0], ucode[2][2]
        clamps = [n for n in design["components"] if re.fullmatch(r"u_aon\.g_clamp\\?\[\d+\\?\]\.u_clamp\.u_cell", n)]
        address = [n for n in clamps if n in output and reaches(output[n], 4)]
        outside = [n for n in address if not low <= design["components"][n][1] <= high]
        report(bool(address) and not outside, "arrangement/address-clamps",
               f"{len(address)} clamps reach the microcode's address and enables, {len(outside)} of them outside "
               f"x = {low:.2f} to {high:.2f} um")

    # Always-on area: on the south edge, one macro row tall, to the east edge, across the die's centre,
    # holding the microcode and no switched macro.
    if region is None:
        report(False, "arrangement/always-on", "no always-on fence")
        return
    x0, y0, x1, y1 = region
    centre = (design["die"][0] + design["die"][2]) / 2
    ok = abs(y0 - box[1]) < DBU_UM and y1 - y0 <= AON_HEIGHT_UM and abs(x1 - box[2]) < DBU_UM and x0 < centre < x1
    report(ok, "arrangement/always-on", f"fence ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um, {y1 - y0:.2f} um tall, "
           f"die's centre at x = {centre:.2f} um")
    for name, (a0, b0, a1, b1, *_) in sorted(boxes.items()):
        inside = a0 >= x0 - DBU_UM and a1 <= x1 + DBU_UM and b0 >= y0 - DBU_UM and b1 <= y1 + DBU_UM
        overlaps = min(a1, x1) - max(a0, x0) > DBU_UM and min(b1, y1) - max(b0, y0) > DBU_UM
        wanted = bool(re.fullmatch(UCODE, name))
        if (wanted and not inside) or (not wanted and overlaps):
            report(False, f"arrangement/always-on/{name}", "inside the fence" if overlaps and not wanted else "outside the fence")


def check_pins(design):
    die = design["die"]
    region = design["region"]
    report(region is not None, "region", "always-on fence" + (f" {region}" if region else " missing"))
    if region is None:
        return
    counts = {"west": 0, "east": 0, "south": 0}
    for name, (layer, x, y) in sorted(design["pins"].items()):
        number = int(layer[1:]) if layer.startswith("M") else 99
        if number > TOP_SIGNAL_LAYER:
            report(False, f"pins/layer/{name}", f"{layer} above M{TOP_SIGNAL_LAYER}")
        if re.match(WEST_PORTS, name):
            side = "west"
            ok = x <= die[0] + 0.1
            if ok and name != "s_axis_tready":
                ok = y >= region[3]
        elif re.match(EAST_PORTS, name):
            side = "east"
            ok = x >= die[2] - 0.1 and region[1] <= y <= region[3]
        elif re.match(SOUTH_PORTS, name):
            side = "south"
            ok = y <= die[1] + 0.1 and region[0] <= x <= region[2]
        else:
            report(False, f"pins/{name}", "no side is planned for this port")
            continue
        counts[side] += 1
        if not ok:
            report(False, f"pins/{side}/{name}", f"at ({x:.2f}, {y:.2f}) on {layer}, outside its edge and span")
    tready = design["pins"].get("s_axis_tready")
    stream = [y for n, (_, _, y) in design["pins"].items() if re.match(WEST_PORTS, n) and n != "s_axis_tready"]
    report(tready is not None and stream and tready[2] < min(stream), "pins/s_axis_tready", "lowest stream pin on the west edge")
    report(min(counts.values()) > 0, "pins", f"west {counts['west']}, east {counts['east']}, south {counts['south']}")


def check_layers(design, settings):
    for key in ("signal_layers", "clock_layers"):
        top = int(settings[key].split("-")[1][1:])
        report(top <= TOP_SIGNAL_LAYER, f"layers/{key}", f"{settings[key]}, top signal layer M{TOP_SIGNAL_LAYER}")
    high = [n for n, (_, layers) in design["nets"].items() if any(int(l[1:]) > TOP_SIGNAL_LAYER for l in layers)]
    report(not high, "layers/routes", f"{len(high)} signal nets routed above M{TOP_SIGNAL_LAYER}")


def check_scan(design):
    loads = {}
    drivers = {}
    for net, (pins, _) in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("SI", "A", "B", "D", "SE", "CLK", "ENA"):
                loads.setdefault(net, []).append((inst, pin))
            drivers.setdefault((inst, pin), net)
    port_net = {}
    for net, (pins, _) in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
    components = design["components"]

    def forward(net):
        """The nets that a net reaches through buffers and inverters, and at most one clamp."""
        reached = [net]
        queue = [(net, 0)]
        while queue:
            current, clamps = queue.pop()
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                through = re.match(r"(BUF|INV|CKINV|HB\d)", master) and pin == "A"
                clamp = re.match(r"(AND2|OR2)x", master) and pin in ("A", "B") and clamps == 0
                out = drivers.get((inst, "Y"))
                if (through or clamp) and out and out not in reached and len(reached) < 200:
                    reached.append(out)
                    queue.append((out, clamps + (0 if through else 1)))
        return reached

    def following_flops(nets):
        return [(inst, pin) for n in nets for inst, pin in loads.get(n, []) if pin == "SI"]

    chains = 0
    for index in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        if start is None or end is None:
            report(False, f"scan/chain{index}", "scan port has no net")
            continue
        flops = []
        net = start
        seen = set()
        while True:
            nets = forward(net)
            following = following_flops(nets)
            if end in nets and not following:
                break
            if len(following) != 1 or following[0][0] in seen:
                flops = None
                break
            inst = following[0][0]
            seen.add(inst)
            flops.append(inst)
            net = drivers.get((inst, "QN"))
            if net is None:
                flops = None
                break
        if not flops:
            report(False, f"scan/chain{index}", "broken or empty between its scan ports")
            continue
        aon = sum(1 for inst in flops if inst in design["aon"])
        wanted = len(flops) if index < 2 else 0
        ok = aon == wanted
        report(ok, f"scan/chain{index}", f"{len(flops)} flops, {aon} always-on")
        chains += ok
    report(chains == SCAN_CHAINS, "scan", f"{chains} of {SCAN_CHAINS} chains stitched and on their supply")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", default="flow/config.tcl")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
        lefs += [os.path.join(lef_dir, f"{master}.lef") for master in
                 ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")]
        sizes = read_sizes(lefs)
        placed = read_def(args.placed)
        start = read_def(args.floorplan) if args.floorplan else placed
        box = core_box(placed)
        check_outline(placed, settings, box)
        check_utilization(start, placed, sizes, settings, box)
        check_macros(placed, sizes, box)
        check_arrangement(placed, sizes, box)
        check_pins(placed)
        check_layers(placed, settings)
        check_scan(placed)
    except (KeyError, ValueError, OSError) as error:
        report(False, "read", f"check could not run: {error!r}")
    print(f"{len(failures)} failed" if failures else "floorplan and scan targets hold")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
