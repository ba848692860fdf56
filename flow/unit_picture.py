import re
import sys

import pya

# KLayout gives def_file, lef_files, out_file and width as globals (-rd).
UNITS = [
    ("u_core.u_fe.", "front end", "#2f7fd8"),
    ("u_core.u_seq.", "sequencer", "#d8462f"),
    ("u_core.u_tbl.", "table engine", "#8a4fc0"),
    ("u_core.u_coef.", "coefficient unit", "#2fa84f"),
    ("u_core.u_mv.", "motion-vector unit", "#e0a020"),
    ("u_core.", "other switched", "#9aa4ad"),
    ("u_aon.", "always-on", "#d84fa0"),
]
BUFFERS = "#c8ccd0"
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

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vld")
layers = {}
for index, (_, name, _) in enumerate(UNITS):
    layers[name] = layout.layer(index + 1, 0)
layers["buffers"] = layout.layer(20, 0)
layers["macros"] = layout.layer(30, 0)
layers["die"] = layout.layer(40, 0)

counts = {}
for line in components.split(";"):
    match = placed.search(line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = int(x) / units, int(y) / units
    name = name.replace("\\", "")
    if master.startswith("fake"):
        layer = "macros"
    else:
        layer = "buffers"
        for prefix, unit, _ in UNITS:
            if name.startswith(prefix):
                layer = unit
                break
    counts[layer] = counts.get(layer, 0) + 1
    top.shapes(layers[layer]).insert(pya.DBox(x0, y0, x0 + w, y0 + h))
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
colors = {unit: color for _, unit, color in UNITS}
colors["buffers"] = BUFFERS
for layer, color in list(colors.items()) + [("macros", MACRO), ("die", "#000000")]:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layers[layer])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if layer not in ("macros", "die") else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = pya.DBox(die[0], die[1], die[2], die[3])
height = int(int(width) * box.height() / box.width())
view.save_image_with_options(out_file, int(width), height, 0, 0, 0, box, False)
for layer in sorted(counts):
    print(f"unit_picture: {layer} {counts[layer]} cells")
print(f"unit_picture: wrote {out_file}")
