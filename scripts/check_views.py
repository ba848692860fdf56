#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tomllib

# LIMITS
# Model figures agree with the block's own timing within 2% of the related clock's period.
TOLERANCE_PCT = 2.0
OUTPUT_LOAD_FF = 10.0
SIGNAL_OBSTRUCTIONS = [f"M{level}" for level in range(1, 8)]
SUPPLY_NETS = {"VDD_SW": "POWER", "VDD_AON": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
PLANNED_EDGES = [
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"(s_axil_|pwr_|rst_n$|irq$|scan_|clk$|axil_clk$)", "south"),
]
PLANNED_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}

# Cells standing in a region of the DEF take its supply, all others the switched one.
REGION_SUPPLIES = {"AON": "VDD_AON"}
OTHER_SUPPLY = "VDD_SW"
GROUND = "VSS"

# The SRAM stand-ins have no layout in the kit, so their cells stay empty in the merged GDS.
EMPTY_MASTERS = r"fake(ram|regfile)_"

failures = []


def report(ok, name, detail):
    print(f"check_views: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# LIBERTY
def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children), comments removed."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^{;]*)\)\s*;|(\}))')
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty near: {text[position:position + 80]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip('"')
        elif match.group(5):
            stack[-1][2].setdefault(match.group(5), []).append(match.group(6).strip())
        else:
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in Liberty")
    if len(stack) != 1:
        raise ValueError("unclosed group in Liberty")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def table(group, templates):
    """(index_1, index_2, rows) of a lookup table; a scalar or one-dimensional table keeps one index."""
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', ",".join(group[2]["values"]))]
    template = templates.get(group[1], {})
    index_1 = numbers(group[2]["index_1"][0]) if "index_1" in group[2] else \
        numbers(template["index_1"][0]) if "index_1" in template else [0.0]
    index_2 = numbers(group[2]["index_2"][0]) if "index_2" in group[2] else \
        numbers(template["index_2"][0]) if "index_2" in template else None
    variables = (template.get("variable_1"), template.get("variable_2"))
    if index_2 is None:
        rows = [[value] for value in values[0]] if len(values) == 1 and len(index_1) > 1 else values
        return index_1, [0.0], rows, variables
    return index_1, index_2, values, variables


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(entry, first, second):
    index_1, index_2, rows, _ = entry
    i0, i1, fi = interpolate(index_1, first)
    j0, j1, fj = interpolate(index_2, second)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return low + (high - low) * fi


def read_liberty(path):
    """{pin: {"capacitance": c, "arcs": [(related, type, early, {table kind: entry})]}} of the library's one cell."""
    with open(path) as f:
        root = liberty_groups(f.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "bus":
                visit(child)
            elif child[0] == "pin":
                arcs = []
                for timing in (item for item in child[3] if item[0] == "timing"):
                    tables = {item[0]: table(item, templates) for item in timing[3]}
                    arcs.append((timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"),
                                 "sdf_cond" in timing[2], tables))
                capacitance = float(child[2].get("capacitance", "0"))
                pins[child[1]] = {"direction": child[2].get("direction"), "capacitance": capacitance, "arcs": arcs}

    visit(cells[0])
    return pins


# BLOCK TIMING
def read_timing(path):
    timing = {"ports": {}, "periods": {}, "latency": {}}
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                timing["corner"] = words[1]
            elif words[0] == "clock":
                timing["periods"][words[1]] = float(words[3])
            elif words[0] in ("input", "output") and len(words) == 5:
                values = [None if word == "none" else float(word) for word in words[3:]]
                timing["ports"][(words[1], words[2])] = (words[0], *values)
            elif words[0] == "latency" and len(words) == 5:
                timing["latency"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if not timing["ports"] or not timing["periods"]:
        raise ValueError(f"{path}: no port or clock figures")
    return timing


def model_figures(pins, port, clock):
    """Setup and hold margins of an input, or latest and earliest clock-to-output of an output, at zero slew."""
    pin = pins.get(port)
    if pin is None:
        return None
    arcs = [arc for arc in pin["arcs"] if arc[0] == clock]
    if pin["direction"] == "input":
        setup = [lookup(entry, 0.0, 0.0) for _, kind, _, tables in arcs if kind == "setup_rising"
                 for name, entry in tables.items() if name.endswith("_constraint")]
        hold = [lookup(entry, 0.0, 0.0) for _, kind, _, tables in arcs if kind == "hold_rising"
                for name, entry in tables.items() if name.endswith("_constraint")]
        return (max(setup) if setup else None, max(hold) if hold else None)
    load = OUTPUT_LOAD_FF + pin["capacitance"]
    late, early = [], []
    for _, kind, is_early, tables in arcs:
        if kind != "rising_edge":
            continue
        for name, entry in tables.items():
            if name in ("cell_rise", "cell_fall"):
                first, second = (0.0, load) if entry[3][0] == "input_net_transition" else (load, 0.0)
                (early if is_early else late).append(lookup(entry, first, second))
    return (max(late) if late else None, min(early) if early else None)


def check_timing(liberty_path, timing_path):
    pins = read_liberty(liberty_path)
    timing = read_timing(timing_path)
    corner = timing.get("corner", "?")
    worst = {}
    compared = 0
    for (port, clock), (direction, first, second) in sorted(timing["ports"].items()):
        limit = TOLERANCE_PCT / 100.0 * timing["periods"][clock]
        model = model_figures(pins, port, clock)
        if model is None:
            report(False, f"timing {corner} {port}", f"not in {liberty_path}")
            continue
        names = ("setup", "hold") if direction == "input" else ("clock-to-output late", "clock-to-output early")
        for name, block_value, model_value in zip(names, (first, second), model):
            if block_value is None and model_value is None:
                continue
            compared += 1
            if block_value is None or model_value is None:
                report(False, f"timing {corner} {port} {clock} {name}",
                       f"block {block_value}, model {model_value}: an arc on one side only")
                continue
            difference = model_value - block_value
            key = (clock, name)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (port, difference, limit)
            if abs(difference) > limit:
                report(False, f"timing {corner} {port} {clock} {name}",
                       f"model {model_value:.1f} ps, block {block_value:.1f} ps, {difference:+.1f} ps over {limit:.0f} ps")
    for port, pin in pins.items():
        if pin["direction"] in ("input", "output") and not any(key[0] == port for key in timing["ports"]) and \
                not any(arc[1] in ("min_clock_tree_path", "max_clock_tree_path") for arc in pin["arcs"]):
            report(False, f"timing {corner} {port}", "in the model, not in the block")
    for clock, (count, early, late) in timing["latency"].items():
        limit = TOLERANCE_PCT / 100.0 * timing["periods"][clock]
        pin = pins.get(clock)
        if pin is None:
            report(False, f"latency {corner} {clock}", "no clock pin in the model")
            continue
        for kind, block_value, pick in (("min_clock_tree_path", early, min), ("max_clock_tree_path", late, max)):
            values = [lookup(entry, 0.0, 0.0) for _, arc_kind, _, tables in pin["arcs"] if arc_kind == kind
                      for name, entry in tables.items() if name in ("cell_rise",)]
            if not values:
                report(False, f"latency {corner} {clock} {kind}", "no arc in the model")
                continue
            model_value = pick(values)
            report(abs(model_value - block_value) <= limit, f"latency {corner} {clock} {kind}",
                   f"model {model_value:.1f} ps, block {block_value:.1f} ps over {count} sinks, limit {limit:.0f} ps")
    for (clock, name), (port, difference, limit) in sorted(worst.items()):
        print(f"check_views: {corner} {clock} {name}: worst difference {difference:+.1f} ps at {port} (limit {limit:.0f} ps)")
    report(compared > 0, f"timing {corner}", f"{compared} figures of {len(timing['ports'])} port and clock pairs compared")


# ABSTRACT AND LAYOUT
def read_def(path):
    """Die and pins as {name: (direction, use, [(layer, rect)])}, in microns."""
    with open(path) as f:
        text = f.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            rects = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not rects:
                continue
            if not placed:
                raise ValueError(f"{path}: pin {name} has a shape but no place")
            if placed.group(3) != "N":
                raise ValueError(f"{path}: pin {name} has orientation {placed.group(3)}, which the check does not handle")
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, x0, y0, x1, y1 in rects:
                shapes.append((layer, tuple(round(value / scale, 3) for value in
                                            (x + int(x0), y + int(y0), x + int(x1), y + int(y1)))))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    return [int(value) / scale for value in die.groups()], pins


def read_lef(path):
    """Size, pins as {name: (direction, use, [(layer, rect)])} and obstructions as {layer: [rect]}."""
    with open(path) as f:
        text = f.read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros")
    body = macros[0][1]
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        raise ValueError(f"{path}: no SIZE")

    def shapes(block):
        found = []
        layer = None
        for words in (line.split() for line in block.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: RECT before LAYER")
                found.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        return found

    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes(block))
    obstructions = {}
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        for layer, rect in shapes(block):
            obstructions.setdefault(layer, []).append(rect)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [side for side, touches in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0),
                                        ("north", y1 >= height)) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def inside(inner, outer, slack=0.0015):
    return inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and \
        inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack


def check_abstract(lef_path, def_path, config_path):
    (width, height), lef_pins, obstructions = read_lef(lef_path)
    die, def_pins = read_def(def_path)
    with open(config_path, "rb") as f:
        sources = tomllib.load(f).get("power", {}).get("sources", {})
    report(abs(width - (die[2] - die[0])) < 0.0015 and abs(height - (die[3] - die[1])) < 0.0015, "abstract size",
           f"LEF {width} x {height} um, DEF die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    signals = sorted(name for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND"))
    missing = [name for name in signals if name not in lef_pins]
    extra = [name for name, pin in lef_pins.items() if pin[1] == "SIGNAL" and name not in def_pins]
    report(not missing and not extra, "abstract signal pins",
           f"{len(signals)} in the DEF; missing from the LEF {missing[:5]}, not in the DEF {extra[:5]}")
    sides = {}
    for name in signals:
        if name not in lef_pins:
            continue
        direction, _, lef_shapes = lef_pins[name]
        def_direction, _, def_shapes = def_pins[name]
        planned = next((side for pattern, side in PLANNED_EDGES if re.match(pattern, name)), None)
        if direction != def_direction:
            report(False, f"abstract pin {name}", f"direction {direction} in the LEF, {def_direction} in the DEF")
        if sorted(lef_shapes) != sorted(def_shapes):
            report(False, f"abstract pin {name}", f"LEF shapes {lef_shapes} differ from the DEF's {def_shapes}")
        for layer, rect in lef_shapes:
            side = edge(rect, width, height)
            sides[side] = sides.get(side, 0) + 1
            if side != planned or layer != PLANNED_LAYERS.get(side):
                report(False, f"abstract pin {name}", f"on the {side} edge on {layer}, planned {planned} on "
                       f"{PLANNED_LAYERS.get(planned)}")
    report(True, "abstract pin sides", ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    for net, use in SUPPLY_NETS.items():
        points = sources.get(net, [])
        pin = lef_pins.get(net)
        if not points:
            report(False, f"abstract supply {net}", f"no power sources in {config_path}")
            continue
        if pin is None or pin[1] != use:
            report(False, f"abstract supply {net}", f"no {use} pin in the LEF")
            continue
        straps = [rect for layer, rect in def_pins.get(net, (None, None, []))[2] if layer == SUPPLY_LAYER]
        rects = pin[2]
        wrong_layer = [rect for layer, rect in rects if layer != SUPPLY_LAYER]
        off_strap = [rect for layer, rect in rects if not any(inside(rect, strap) for strap in straps)]
        no_bump = [rect for layer, rect in rects if not any(inside((x, y, x, y), rect) for _, x, y in points)]
        uncovered = [(x, y) for _, x, y in points if not any(inside((x, y, x, y), rect) for _, rect in rects)]
        report(not (wrong_layer or off_strap or no_bump or uncovered), f"abstract supply {net}",
               f"{len(rects)} pin shapes on {SUPPLY_LAYER} for {len(points)} source points; off the layer "
               f"{wrong_layer[:2]}, off the DEF's straps {off_strap[:2]}, without a bump {no_bump[:2]}, "
               f"source points without a pin {uncovered[:2]}")

    for layer in SIGNAL_OBSTRUCTIONS:
        covered = any(inside((0.0, 0.0, width, height), rect) for rect in obstructions.get(layer, []))
        report(covered, f"abstract obstruction {layer}", "covers the die" if covered else "does not cover the die")


# LAYOUT
def check_gds(gds_path, def_path, top):
    import klayout.db
    with open(def_path) as f:
        text = f.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS")
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    layout = klayout.db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [top], "gds top cell", f"{tops}")
    missing, empty = [], []
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is None:
            missing.append(master)
        elif not re.match(EMPTY_MASTERS, master) and \
                all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            empty.append(master)
    report(not missing and not empty, "gds merged",
           f"{len(masters)} masters of the DEF; not in the GDS {missing[:5]}, without a layout {empty[:5]}")


# SUPPLY NETLIST
def check_supplies(netlist_path, def_path):
    with open(def_path) as f:
        text = f.read()
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not regions or not components:
        raise ValueError(f"{def_path}: no REGIONS or COMPONENTS")
    boxes = []
    for name, rects in re.findall(r"^\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)",
                                  regions.group(1), re.M):
        if name not in REGION_SUPPLIES:
            raise ValueError(f"{def_path}: region {name} has no supply in the check")
        for rect in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rects):
            boxes.append((name, *(int(value) for value in rect)))
    with open(netlist_path) as f:
        netlist = f.read()
    supplies = {}
    for master, name, body in re.findall(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);", netlist, re.M | re.S):
        power = re.search(r"\.VDD\((\w+)\)", body)
        ground = re.search(r"\.VSS\((\w+)\)", body)
        supplies[name.strip().lstrip("\\")] = (power.group(1) if power else None, ground.group(1) if ground else None)
    wrong, missing, count = [], [], 0
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components.group(1), re.M | re.S):
        name = name.replace("\\", "")
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if not placed:
            raise ValueError(f"{def_path}: {name} is not placed")
        count += 1
        if name not in supplies:
            missing.append(name)
            continue
        x, y = int(placed.group(1)), int(placed.group(2))
        region = next((box[0] for box in boxes if box[1] <= x < box[3] and box[2] <= y < box[4]), None)
        expected = (REGION_SUPPLIES[region] if region else OTHER_SUPPLY, GROUND)
        if supplies[name] != expected:
            wrong.append(f"{name} {supplies[name]}, not {expected}")
    report(count > 0 and not missing and not wrong, "supply netlist",
           f"{count} cells of the DEF; missing from {netlist_path} {missing[:3]}, on the wrong supply {wrong[:3]}"
           f"{f' and {len(wrong) - 3} more' if len(wrong) > 3 else ''}")


# BAD VIEWS
def edit_views(edits_path, handoff, out, top):
    """Copies of the hand-off views with the edits of a test case applied; the rest are links."""
    import os
    import shutil
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(handoff):
        source = os.path.join(handoff, name)
        if os.path.isfile(source) and not os.path.exists(os.path.join(out, name)):
            os.symlink(os.path.abspath(source), os.path.join(out, name))
    lef_path = os.path.join(out, f"{top}.lef")
    with open(os.path.join(handoff, f"{top}.lef")) as f:
        lef = f.read()
    (width, height), _, _ = read_lef(os.path.join(handoff, f"{top}.lef"))
    with open(edits_path) as f:
        lines = [line.split() for line in f if line.strip() and not line.startswith("#")]
    for words in lines:
        if words[0] == "copy" and len(words) == 3:
            target = os.path.join(out, words[2])
            if os.path.lexists(target):
                os.remove(target)
            shutil.copyfile(os.path.join(handoff, words[1]), target)
        elif words[0] == "move_pin" and len(words) == 3:
            name, side = words[1], words[2]
            block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", lef, re.M | re.S)
            if not block:
                raise ValueError(f"{edits_path}: no pin {name}")

            def move(match):
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                if side == "west":
                    x0, x1 = 0.0, x1 - x0
                elif side == "east":
                    x0, x1 = width - (x1 - x0), width
                elif side == "south":
                    y0, y1 = 0.0, y1 - y0
                else:
                    y0, y1 = height - (y1 - y0), height
                return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"

            moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, block.group(0))
            lef = lef.replace(block.group(0), moved)
        elif words[0] == "drop_rect" and len(words) == 3:
            net, x = words[1], float(words[2])
            block = re.search(rf"^  PIN {net}\n.*?^  END {net}\n", lef, re.M | re.S)
            if not block:
                raise ValueError(f"{edits_path}: no pin {net}")
            kept = [line for line in block.group(0).splitlines(keepends=True)
                    if not (line.split()[:1] == ["RECT"] and float(line.split()[1]) <= x <= float(line.split()[3]))]
            if len(kept) == len(block.group(0).splitlines()):
                raise ValueError(f"{edits_path}: no {net} shape at x {x}")
            lef = lef.replace(block.group(0), "".join(kept))
        elif words[0] == "empty_cell" and len(words) == 2:
            import klayout.db
            layout = klayout.db.Layout()
            layout.read(os.path.join(handoff, f"{top}.gds"))
            cell = layout.cell(words[1])
            if cell is None:
                raise ValueError(f"{edits_path}: no cell {words[1]} in the GDS")
            cell.clear_shapes()
            target = os.path.join(out, f"{top}.gds")
            if os.path.lexists(target):
                os.remove(target)
            layout.write(target)
        elif words[0] == "supply" and len(words) == 3:
            target = os.path.join(out, f"{top}_pg.v")
            with open(os.path.join(handoff, f"{top}_pg.v")) as f:
                netlist = f.read()
            block = re.search(rf"^ \S+ \\?{re.escape(words[1])}\s+\(.*?\);", netlist, re.M | re.S)
            if not block:
                raise ValueError(f"{edits_path}: no instance {words[1]}")
            changed = re.sub(r"\.VDD\(\w+\)", f".VDD({words[2]})", block.group(0))
            if os.path.lexists(target):
                os.remove(target)
            with open(target, "w") as f:
                f.write(netlist.replace(block.group(0), changed))
        elif words[0] == "drop_obstruction" and len(words) == 2:
            lef, count = re.subn(rf"^    LAYER {words[1]} ;\n(      RECT [^\n]*\n)*", "", lef, flags=re.M)
            if not count:
                raise ValueError(f"{edits_path}: no obstruction on {words[1]}")
        else:
            raise ValueError(f"{edits_path}: unparsed edit: {' '.join(words)}")
    if os.path.lexists(lef_path):
        os.remove(lef_path)
    with open(lef_path, "w") as f:
        f.write(lef)
    print(f"check_views: {len(lines)} edits of {edits_path} applied to copies in {out}")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("LIB", "TIMING"))
    parser.add_argument("--abstract", nargs=3, metavar=("LEF", "DEF", "CONFIG"))
    parser.add_argument("--gds", nargs=2, metavar=("GDS", "DEF"))
    parser.add_argument("--supplies", nargs=2, metavar=("NETLIST", "DEF"))
    parser.add_argument("--edit", nargs=3, metavar=("EDITS", "HANDOFF", "OUT"))
    args = parser.parse_args(argv)
    if args.edit:
        edit_views(*args.edit, args.top)
        return 0
    try:
        for liberty_path, timing_path in args.liberty:
            check_timing(liberty_path, timing_path)
        if args.abstract:
            check_abstract(*args.abstract)
        if args.gds:
            check_gds(*args.gds, args.top)
        if args.supplies:
            check_supplies(*args.supplies)
        if not args.liberty and not args.abstract and not args.gds and not args.supplies:
            report(False, "input", "no view to check")
    except (OSError, ValueError, KeyError, IndexError, RuntimeError) as error:
        report(False, "input", str(error))
    if failures:
        print(f"check_views FAIL: {len(failures)} failures")
        return 1
    print("check_views PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
