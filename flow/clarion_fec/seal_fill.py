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

# Find the area inside the ring and outside every cell, pad and SRAM
# A partition counts by the cells inside it, so that its halos and open areas are filled too.
edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = edge_seal.holes().sized(-5.0 / dbu)
outlines = pya.Region()
for child in top.each_inst():
    if child.cell.name != "fec_channel":
        outlines.insert(child.bbox())
        continue
    for part in child.cell.each_inst():
        outlines.insert(part.bbox().transformed(child.trans))
    for number in (1, 5, 6, 26, 31):
        for shape in child.cell.each_shape(layout.layer(number, 0)):
            outlines.insert(shape.bbox().transformed(child.trans))
outlines.merge()
free = inside - outlines.sized(2.0 / dbu)
print(f"Fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 free of cells")

# Tile it with GatPoly squares, each over an Activ square
# A 4.6 um GatPoly square covers a 4.0 um Activ square by 0.3 um all round (end cap 0.18 at least),
# and the squares stand 0.8 um apart (the GatPoly fill space), so that the tiles give 55% Activ and
# 73% GatPoly. Activ and GatPoly side by side, 1.1 um apart, left the chip below the global minima.
tile = layout.create_cell("fec_fill_front")
activ = layout.layer(1, 22)
poly = layout.layer(5, 22)
tile.shapes(poly).insert(pya.DBox(0.0, 0.0, 4.6, 4.6))
tile.shapes(activ).insert(pya.DBox(0.3, 0.3, 4.3, 4.3))
pitch_x = int(round(5.4 / dbu))
pitch_y = int(round(5.4 / dbu))
sites = pya.Region()
sites.merged_semantics = False
for x in range(die.left, die.right - pitch_x, pitch_x):
    for y in range(die.bottom, die.top - pitch_y, pitch_y):
        sites.insert(pya.Box(x, y, x + int(round(4.6 / dbu)), y + int(round(4.6 / dbu))))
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
