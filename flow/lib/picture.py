# Layout picture of a routed level

import pya

boxes_path = globals().get("boxes")
out_path = globals().get("out")
size = int(globals().get("size", "900"))
legend = globals().get("legend", "0") == "1"

# Read the outlines
entries = []
with open(boxes_path) as stream:
    for line in stream:
        kind, name, *values = line.split()
        entries.append((kind, name, [float(value) for value in values]))
die = next(values for kind, _, values in entries if kind == "die")
units = sorted({name for kind, name, _ in entries if kind == "cell"})

# Put each kind of outline on its own layer
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
styles = {"die": (0x404040, 0xffffff, 1, 2), "pad": (0x808080, 0xc8c8c8, 0, 1), "partition": (0x1f4e9a, 0xdce6f5, 0, 2),
          "sram": (0xb35900, 0xf5d6b0, 0, 2)}
palette = [0x2e8b57, 0xc0392b, 0x8e44ad, 0xd4a017, 0x16a085, 0xd35400, 0x2c3e50, 0x7f8c8d, 0xe84393, 0x0984e3, 0x6ab04c]
layers = {}
number = 1
for kind in ("die", "pad", "partition"):
    layers[kind] = layout.layer(number, 0)
    number += 1
for index, name in enumerate(units):
    layers[name] = layout.layer(number, 0)
    styles[name] = (palette[index % len(palette)], palette[index % len(palette)], 0, 0)
    number += 1
layers["sram"] = layout.layer(number, 0)
labels = layout.layer(number + 1, 0)

# Draw the outlines and name them
# Units are named in a legend right of the die, with their colour, since labels over their cells
# would not read.
height = max(1.0, (die[3] - die[1]) / 60)
legend_x = die[2] + height * 2
legend_y = die[3] - height * 2
unit_names = sorted(((-values[1], name) for kind, name, values in entries if kind == "unit")) if legend else []

# Without a legend, unit names sit at their cells' median, moved apart vertically where they would overlap
if not legend:
    names = sorted(((values[1], index) for index, (kind, _, values) in enumerate(entries) if kind == "unit"))
    last = None
    for y, index in names:
        if last is not None and y < last + height * 1.4:
            y = last + height * 1.4
        entries[index][2][1] = entries[index][2][3] = y
        last = y
for _, name in unit_names:
    swatch = pya.DBox(legend_x, legend_y, legend_x + height, legend_y + height)
    top.shapes(layers.get(name, labels)).insert(swatch)
    top.shapes(labels).insert(pya.DText(name, pya.DTrans(legend_x + height * 1.6, legend_y), height, 0))
    legend_y -= height * 1.8
legend_width = 0.0
if unit_names:
    legend_width = height * (3.0 + 0.95 * max(len(name) for _, name in unit_names))
    frame = pya.DBox(legend_x - height, legend_y + height * 0.6, legend_x - height + legend_width, die[3] - height * 0.5)
    top.shapes(layers["die"]).insert(frame)
for kind, name, (left, bottom, right, top_edge) in entries:
    box = pya.DBox(left, bottom, right, top_edge)
    if kind == "cell":
        top.shapes(layers[name]).insert(box)
    elif kind == "unit":
        if not legend:
            top.shapes(labels).insert(pya.DText(name, pya.DTrans(box.center().x, box.center().y), height, 0))
    else:
        top.shapes(layers[kind]).insert(box)
        if kind in ("partition", "sram"):
            corner = pya.DTrans(left + height / 3, top_edge - height * 1.3)
            top.shapes(labels).insert(pya.DText(name, corner, height, 0))
if any(kind == "pad" for kind, _, _ in entries):
    top.shapes(labels).insert(pya.DText("pad ring", pya.DTrans(die[0] + height, die[1] + height / 2), height, 0))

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
for name, layer in list(layers.items()) + [("labels", labels)]:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    frame, fill, dither, width = styles.get(name, (0x000000, 0x000000, 1, 1))
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Save the picture at the requested width, keeping the aspect ratio
picture_height = max(200, int(size * (die[3] - die[1]) / max(die[2] - die[0] + legend_width, 1)))
view.save_image(out_path, size, picture_height)
print("wrote %s (%d x %d)" % (out_path, size, picture_height))
