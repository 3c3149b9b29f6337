# Planted signal wire
import sys
import klayout.db as db

source, target, number, kind, left, bottom, right, top_edge = sys.argv[1:9]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = db.DBox(float(left), float(bottom), float(right), float(top_edge))
top.shapes(layout.layer(int(number), int(kind))).insert(box)
layout.write(target)
print(f"top_layer: drew {box} um on {number}/{kind} in {top.name} of {target}")
