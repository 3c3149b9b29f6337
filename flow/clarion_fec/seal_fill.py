# Chip seal ring and front-end fill

import re
import pya

# Read the streamed chip
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
print(f"Seal: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# Add the kit's seal ring around the die, flat in the top cell
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
instance = top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
instance.flatten()
print(f"Seal: ring of {width:.2f} x {height:.2f} um")

# Find the area inside the ring and outside every cell, pad and partition
edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = edge_seal.holes().sized(-5.0 / dbu)
outlines = pya.Region()
for child in top.each_inst():
    outlines.insert(child.bbox())
outlines.merge()
free = inside - outlines.sized(2.0 / dbu)
print(f"Fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 free of cells")

# Tile it with Activ and GatPoly squares spaced by the fill rules
# Two Activ squares 1.0 um apart, then a GatPoly square 1.1 um from each, in a 14.4 x 5.0 um tile
tile = layout.create_cell("fec_fill_front")
activ = layout.layer(1, 22)
poly = layout.layer(5, 22)
for x in (0.0, 4.8):
    tile.shapes(activ).insert(pya.DBox(x, 0.0, x + 3.8, 3.8))
tile.shapes(poly).insert(pya.DBox(9.7, 0.0, 13.3, 3.8))
pitch_x = int(round(14.4 / dbu))
pitch_y = int(round(5.0 / dbu))
sites = pya.Region()
sites.merged_semantics = False
for x in range(die.left, die.right - pitch_x, pitch_x):
    for y in range(die.bottom, die.top - pitch_y, pitch_y):
        sites.insert(pya.Box(x, y, x + pitch_x, y + pitch_y))
count = 0
for site in sites.inside(free).each():
    corner = site.bbox().p1
    top.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(corner.x, corner.y)))
    count += 1
print(f"Fill: {count} front-end fill tiles")

# Write the result without PCell context
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Seal: wrote {output}")
