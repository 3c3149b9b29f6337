# Layout picture with the spare clusters marked

import pya

boxes_path = globals().get("boxes")
marks_path = globals().get("marks")
out_path = globals().get("out")
size = int(globals().get("size", "900"))

# Read the outlines of picture_boxes.py and the cluster marks of report.py
entries = []
for path in (boxes_path, marks_path):
    with open(path) as stream:
        for line in stream:
            kind, name, *values = line.split()
            entries.append((kind, name, [float(value) for value in values]))
die = next(values for kind, _, values in entries if kind == "die")

# Draw the cells grey and the clusters red, each cluster named by its number, and the spares that a change
# uses green
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
styles = {"die": (0x404040, 0xffffff, 1, 2), "pad": (0x808080, 0xc8c8c8, 0, 1), "partition": (0x1f4e9a, 0xdce6f5, 0, 2),
          "cell": (0xb0b0b0, 0xb0b0b0, 0, 0), "sram": (0xb35900, 0xf5d6b0, 0, 2), "spare": (0xd00000, 0xd00000, 0, 2), "used": (0x00a000, 0x00a000, 0, 2),
          "labels": (0x000000, 0x000000, 1, 1)}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}
height = max(1.0, (die[3] - die[1]) / 60)
for kind, name, (left, bottom, right, top_edge) in entries:
    box = pya.DBox(left, bottom, right, top_edge)
    if kind == "cell" and name in ("spare", "used"):
        top.shapes(layers[name]).insert(box)
    elif kind in ("die", "pad", "partition", "sram", "cell"):
        top.shapes(layers[kind]).insert(box)
        if kind in ("partition", "sram"):
            corner = pya.DTrans(left + height / 3, top_edge - height * 1.3)
            top.shapes(layers["labels"]).insert(pya.DText(name, corner, height, 0))
    elif kind == "label" and name.startswith("spare_"):
        text = pya.DText(name.replace("spare_", ""), pya.DTrans(right + height / 4, bottom), height * 0.8, 0)
        top.shapes(layers["labels"]).insert(text)

# Show the layers with their colours, texts in a stroke font that scales with the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(height))
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.clear_layers()
for kind, layer in layers.items():
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    frame, fill, dither, width = styles[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
picture_height = max(200, int(size * (die[3] - die[1]) / max(die[2] - die[0], 1)))
view.save_image(out_path, size, picture_height)
print("wrote %s (%d x %d)" % (out_path, size, picture_height))
