"""Which of the die's DRC windows a set of sign-off drc draws judged.

The drc check cuts the die into windows of about 10 um (columns and rows of equal pitch) and judges a draw
of them, each as its own GDS file (drc/windowN.gds) in the run's folder. This script places every window
file of each draw on that grid by the middle of its cut via layers, and prints each draw's windows, the
windows that all draws together judged, and those that none did, with the share of each that macros cover.

    python drc_windows.py --gds build/eco/flow/vld.gds --def build/eco/flow/final.def --lef MACRO.lef... -- DRAW_DIR...

Exits 1 if a window file can't be read or placed, if two files of one draw fall on one window, or, with
--require-all, if a window is left. Runs under the Python that has the klayout module.
"""

import argparse
import glob
import math
import re
import sys

import klayout.db as db

# Cut via layers V1 to V9 of the platform's layer map: they are clipped to the window, unlike the wires.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (89, 0)]
WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows FAIL: {message}")
    sys.exit(1)


def grid(gds):
    layout = db.Layout()
    layout.read(gds)
    die = layout.top_cells()[0].dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return die, columns, rows


def place(path, die, columns, rows):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    if not layout.top_cells():
        fail(f"{path}: no top cell")
    top = layout.top_cells()[0]
    box = db.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += top.dbbox_per_layer(index)
    if box.empty():
        fail(f"{path}: no cut via in the window, so it can't be placed")
    centre = box.center()
    column = int((centre.x - die.left) // (die.width() / columns))
    row = int((centre.y - die.bottom) // (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path}: middle {centre} lies outside the die")
    return column, row


def macro_boxes(def_file, lef_files):
    """The placed macros (fake*) of the DEF, as boxes in um, sized from their LEF."""
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"- (\S+) (fake\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for macro {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name, db.DBox(x0, y0, x0 + w, y0 + h)))
    if not boxes:
        fail(f"{def_file}: no macro found")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the layout that the draws judged")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--require-all", action="store_true", help="fail unless every window was judged")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    die, columns, rows = grid(args.gds)
    print(f"drc_windows: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} = {columns * rows} windows")
    judged = {}
    for draw in args.draws:
        files = sorted(glob.glob(f"{draw}/drc/window*.gds"), key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not files:
            fail(f"{draw}: no window files in {draw}/drc")
        windows = set()
        for path in files:
            window = place(path, die, columns, rows)
            if window in windows:
                fail(f"{path}: window {window} appears twice in one draw")
            windows.add(window)
            judged.setdefault(window, []).append(draw)
        print(f"drc_windows: {draw}: {len(windows)} windows: " + " ".join(f"{c},{r}" for c, r in sorted(windows)))
    left = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in judged]
    print(f"drc_windows: {len(judged)} of {columns * rows} windows judged by {len(args.draws)} draws, {len(left)} left")
    if left:
        boxes = macro_boxes(args.def_file, args.lef)
        pitch_x, pitch_y = die.width() / columns, die.height() / rows
        for c, r in left:
            window = db.DBox(die.left + c * pitch_x, die.bottom + r * pitch_y,
                             die.left + (c + 1) * pitch_x, die.bottom + (r + 1) * pitch_y)
            covered = sum((window & box).area() for _, box in boxes if window.overlaps(box))
            print(f"drc_windows: left {c},{r} at {window}, {100 * covered / window.area():.0f}% under macros")
    if args.require_all and left:
        fail(f"{len(left)} windows were judged by no draw")
    print("drc_windows: done")


if __name__ == "__main__":
    main()
