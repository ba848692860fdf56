import re

import pya

# The ECO's placement against release 1.0's: release cells grey, cells that the ECO added red, release cells
# that it resized blue, macros outlined. KLayout gives start_def, def_file, lef_files, out_file and width as
# globals (-rd).
RELEASE = "#c8ccd0"
ADDED = "#d8262f"
RESIZED = "#2f6fd8"
MACRO = "#404040"

sizes = {}
for path in lef_files.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in section.split(";"):
        match = placed.search(line)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


_, start = components(start_def)
die, final = components(def_file)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vld_eco")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(["release", "added", "resized", "macros", "die"])}
counts = {}
for name, (master, x0, y0, orient) in final.items():
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master.startswith("fake"):
        kind = "macros"
    elif name not in start:
        kind = "added"
    elif start[name][0] != master:
        kind = "resized"
    else:
        kind = "release"
    counts[kind] = counts.get(kind, 0) + 1
    top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x0 + w, y0 + h))
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = [("release", RELEASE), ("macros", MACRO), ("die", "#000000"), ("resized", RESIZED), ("added", ADDED)]
for kind, color in colors:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layers[kind])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if kind not in ("macros", "die") else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = pya.DBox(die[0], die[1], die[2], die[3])
height = int(int(width) * box.height() / box.width())
view.save_image_with_options(out_file, int(width), height, 0, 0, 0, box, False)
for kind in sorted(counts):
    print(f"eco_picture: {kind} {counts[kind]} cells")
print(f"eco_picture: wrote {out_file}")
