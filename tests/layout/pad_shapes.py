# TopMetal2 shapes of the streamed chip
import re
import sys
import xml.etree.ElementTree as tree
import klayout.db as db


def fail(message):
    print(f"top_layer: {message}")
    sys.exit(1)


gds_path, map_path, properties_path, supply_path = sys.argv[1:5]
pad_lefs = sys.argv[5:]

# Read the supply shapes of the routed chip
supply = {}
units = None
with open(supply_path) as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units":
            units = int(fields[1])
            continue
        if len(fields) != 5:
            fail(f"cannot read the line '{line.strip()}' of {supply_path}")
        supply.setdefault(fields[0], []).append([int(value) for value in fields[1:]])
if units is None or not supply:
    fail(f"no supply shapes in {supply_path}")
layer_names = sorted(supply)

# Find the drawing, pin and via numbers of those layers in the kit's layer map
numbers = {}
with open(map_path) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or fields[0] not in layer_names:
            continue
        purposes = fields[1].split(",")
        if {"NET", "PIN", "VIA"} & set(purposes) and "FILL" not in purposes and "LEFOBS" not in purposes:
            numbers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
for name in layer_names:
    if name not in numbers:
        fail(f"no {name} in {map_path}")
    print(f"top_layer: {name} is GDS {' '.join(f'{number}/{kind}' for number, kind in sorted(numbers[name]))}")

# Find the seal ring's layer in the kit's layer properties
seal = None
for entry in tree.parse(properties_path).iter("properties"):
    if entry.findtext("name") == "EdgeSeal.drawing":
        seal = tuple(int(value) for value in entry.findtext("source").split("@")[0].split("/"))
if seal is None:
    fail(f"no EdgeSeal.drawing in {properties_path}")

# Name the kit's pad cells from their abstracts
pad_cells = set()
for path in pad_lefs:
    with open(path) as stream:
        pad_cells |= set(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
if not pad_cells:
    fail("no pad cells in the pad abstracts")

# Read the streamed chip
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
top = layout.top_cell()
scale = layout.dbu * units
placed = sum(1 for instance in top.each_inst() if instance.cell.name in pad_cells)
print(f"top_layer: read {top.name} from {gds_path} with {placed} pad cells placed")
if not placed:
    fail("no pad cell placed in the top cell")
seal_region = db.Region(top.begin_shapes_rec(layout.layer(*seal)))
if seal_region.is_empty():
    fail(f"no seal ring on {seal[0]}/{seal[1]}")

# Sort every shape on each layer into the pads' own and the rest
misses = 0
for name in layer_names:
    supply_region = db.Region()
    for left, bottom, right, top_edge in supply[name]:
        supply_region.insert(db.Box(round(left / scale), round(bottom / scale), round(right / scale), round(top_edge / scale)))
    pad_region = db.Region()
    routed = db.Region()
    routed.merged_semantics = False
    for number, kind in sorted(numbers[name]):
        index = layout.find_layer(number, kind)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                polygon = polygon.transformed(shapes.trans())
                if any(element.inst().cell.name in pad_cells for element in shapes.path()):
                    pad_region.insert(polygon)
                else:
                    routed.insert(polygon)
            shapes.next()
    groups = []
    rest = routed
    for region in (supply_region, seal_region, pad_region):
        groups.append(rest.inside(region))
        rest = rest.not_inside(region)
        rest.merged_semantics = False
    on_supply, on_seal, on_pads = groups
    stray = rest
    # Shapes drawn twice, such as a port on its drawing and its pin purpose, count once
    distinct = sum(group.count() for group in groups) + stray.count()
    print(f"top_layer: {name}: {pad_region.count()} shapes in pad cells, {distinct} distinct routed shapes, of which "
          f"{on_supply.count()} on supply straps and rings, {on_seal.count()} in the seal ring, "
          f"{on_pads.count()} on pad terminals and {stray.count()} elsewhere")
    for polygon in list(stray.each())[:20]:
        box = polygon.bbox()
        print(f"top_layer: stray {name} shape at ({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
              f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}) um")
    misses += stray.count()
print(f"top_layer: {misses} shapes above the top signal layer outside pads and supplies")
sys.exit(1 if misses else 0)
