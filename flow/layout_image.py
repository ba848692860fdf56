import pya

# KLayout gives gds, lyp, out_file and width as globals (-rd).
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Signal layers under the macros' blockage alone, so that macros and channels stand out and the
# power straps on M5 and above do not cover them.
shown = {"M2": "#6070d0", "M3": "#40a040", "M4": "#c08000"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    words = properties.name.split()
    layer = words[3] if len(words) > 4 and words[4] == "drawing" else ""
    properties.visible = layer in shown
    if layer in shown:
        properties.fill_color = int(shown[layer][1:], 16)
        properties.frame_color = int(shown[layer][1:], 16)
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()

box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image_with_options(out_file, int(width), height, 0, 2, 0, box, False)
print(f"layout_image: wrote {out_file}")
