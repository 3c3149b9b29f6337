# Abstract against the streamed layout

import re
import sys

import klayout.db as db

level, lef_path, gds_path, source_path, map_path = sys.argv[1:6]
failed = []


def verdict(view, problems):
    for problem in problems[:10]:
        print(f"  {problem}")
    print(f"views {level} {view}: {'FAIL' if problems else 'PASS'}")
    if problems:
        failed.append(view)


# Read the label layer of each metal from the kit's layer map
label_layers = {}
with open(map_path) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            label_layers[(int(words[2]), int(words[3]))] = words[1].split("/")[0]

# Parse the macro's size and pin shapes
macro = None
size = None
pins = {}
pin = None
layer = None
with open(lef_path) as handle:
    for line in handle:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pins[pin].append((layer, *map(float, words[1:5])))
print(f"LEF {lef_path}: macro {macro}, size {size}, {len(pins)} pins")

# Read the streamed layout's top cell, outline and pin labels
layout = db.Layout()
layout.read(gds_path)
problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    problems.append(f"top cells {tops}, expected {level}")
top = layout.cell(level) if layout.has_cell(level) else layout.top_cell()
box = top.dbbox()
boundary = layout.find_layer(189, 4)
outline = top.dbbox_per_layer(boundary) if boundary is not None else None
if outline is None or outline.empty():
    problems.append("no PR boundary (189/4) in the top cell")
labels = []
for (number, datatype), metal in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        labels.append((text.string, metal, text.x, text.y))
with open(gds_path, "rb") as copy, open(source_path, "rb") as source:
    copy.seek(0, 2)
    source.seek(0, 2)
    if copy.tell() != source.tell():
        problems.append(f"{gds_path} has {copy.tell()} bytes, the final layout {source.tell()}")
print(f"GDS {gds_path}: top cell {top.name}, box {box}, PR boundary {outline}, {len(labels)} pin labels")
verdict("gds", problems)

# Compare the macro with the layout: name, size, pins and their places
problems = []
if macro != level:
    problems.append(f"macro {macro}, expected {level}")
for name, frame in (("bounding box", box), ("PR boundary", outline)):
    if size is None or frame is None or abs(frame.width() - size[0]) > 0.001 or abs(frame.height() - size[1]) > 0.001 \
            or abs(frame.left) > 0.001 or abs(frame.bottom) > 0.001:
        problems.append(f"SIZE {size} differs from the GDS {name} {frame}")
label_names = {label[0] for label in labels}
for name in sorted(set(pins) - label_names):
    problems.append(f"LEF pin {name} has no label in the GDS")
for name in sorted(label_names - set(pins)):
    problems.append(f"GDS label {name} is no pin of the LEF")
placed = 0
for name, metal, x, y in labels:
    if name not in pins:
        continue
    inside = [rect for rect in pins[name] if rect[0] == metal and rect[1] - 0.001 <= x <= rect[3] + 0.001
              and rect[2] - 0.001 <= y <= rect[4] + 0.001]
    if inside:
        placed += 1
    else:
        problems.append(f"GDS label {name} on {metal} at ({x:.3f}, {y:.3f}) lies on no shape of the LEF pin")
print(f"Compared {len(pins)} LEF pins with {len(label_names)} GDS label names; {placed} of {len(labels)} labels lie on their pin's shape")
verdict("lef", problems)
sys.exit(1 if failed else 0)
