# Placement density map

import math
import re
import pya

def_path = globals().get("def")
lef_paths = globals().get("lefs", "").split()
out_path = globals().get("out")
if not def_path or not lef_paths or not out_path:
    raise RuntimeError("density: def, lefs and out must be given")

# Read site and macro sizes and classes from the LEFs
sizes = {}
classes = {}
for lef_path in lef_paths:
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.replace(";", " ;").split()
            if words[:1] in (["SITE"], ["MACRO"]) and ";" not in words:
                name = words[1]
            elif name and words[:1] == ["CLASS"] and name not in classes:
                classes[name] = " ".join(words[1:-1])
            elif name and words[:1] == ["SIZE"] and name not in sizes:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words == ["END", name]:
                name = None

# Read the rows and component statements of the DEF
units = 1000.0
design = "design"
outline = None
rows = []
statements = []
with open(def_path) as text:
    statement = None
    for line in text:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        elif words[:1] == ["DESIGN"]:
            design = words[1]
        elif words[:1] == ["DIEAREA"]:
            corners = [int(word) for word in words if word.lstrip("-").isdigit()]
            outline = pya.Box(*corners[:4])
        elif words[:1] == ["ROW"]:
            rows.append(words)
        elif words[:1] == ["COMPONENTS"]:
            statement = ""
        elif words[:2] == ["END", "COMPONENTS"]:
            statement = None
        elif statement is not None:
            statement += line
            if ";" in line:
                statements.append(statement)
                statement = ""
if not rows or outline is None:
    raise RuntimeError("density: %s holds no rows or no die area" % def_path)

# Sort placed boxes into macros and standard cells, in DEF units
placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
cells = []
macros = []
for statement in statements:
    match = placement.search(statement)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        raise RuntimeError("density: no LEF gives the size of %s" % master)
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    kind = classes.get(master, "")
    if kind.startswith("BLOCK"):
        macros.append((name, box))
    elif kind.startswith(("CORE", "ENDCAP")) and kind != "CORE SPACER":
        cells.append(box)
print("density: %s, %d standard cells, %d macros, %d rows" % (design, len(cells), len(macros), len(rows)))

# Take the rows minus every macro and its halo as the free area
halo = round(float(globals().get("halo", "40")) * units)
row_region = pya.Region()
for words in rows:
    site_width, site_height = (round(size * units) for size in sizes[words[2]])
    x, y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = int(words[11]), int(words[12])
    row_region.insert(pya.Box(x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height))
blocked = pya.Region()
for name, box in macros:
    blocked.insert(box.enlarged(halo, halo))
free = (row_region - blocked).merged()

# Cut the outline into square bins from its lower left corner
step = round(float(globals().get("bin", "20")) * units)
columns = math.ceil(outline.width() / step)
lines = math.ceil(outline.height() / step)
print("density: outline %.2f x %.2f um, %d x %d bins of %.1f um" % (
    outline.width() / units, outline.height() / units, columns, lines, step / units))

# Sum the free and cell area of every bin
bins = {}
for column in range(columns):
    for line in range(lines):
        left = outline.left + column * step
        bottom = outline.bottom + line * step
        box = pya.Box(left, bottom, min(left + step, outline.right), min(bottom + step, outline.top))
        bins[column, line] = [box, free & pya.Region(box), 0]
for cell in cells:
    for column in range(max(0, (cell.left - outline.left) // step), min(columns, (cell.right - 1 - outline.left) // step + 1)):
        for line in range(max(0, (cell.bottom - outline.bottom) // step), min(lines, (cell.top - 1 - outline.bottom) // step + 1)):
            entry = bins[column, line]
            overlap = cell & entry[0]
            if not overlap.empty():
                entry[2] += overlap.area()

# Report the overall figures
square = units * units
cell_area = sum(cell.area() for cell in cells)
free_area = free.area()
macro_area = sum(box.area() for name, box in macros)
print("density: cells %.0f um2 over %.0f um2 of free area, utilization %.1f%%" % (
    cell_area / square, free_area / square, 100.0 * cell_area / free_area))
print("density: macros %.0f um2, with their halos %.0f um2 of the %.0f um2 outline" % (
    macro_area / square, (blocked & pya.Region(outline)).area() / square, outline.area() / square))

# Rank the bins
# A bin with less than a quarter of its area free (a sliver beside a halo or at the edge) is
# drawn but not ranked, because a single cell there reads as a full bin.
limit = float(globals().get("limit", "65"))
ranked = []
for key, (box, region, area) in bins.items():
    if region.area() >= step * step / 4:
        ranked.append((100.0 * area / region.area(), key))
ranked.sort(reverse=True)
over = sum(1 for percent, key in ranked if percent > limit)
print("density: %d bins at least a quarter free, %d of them above %.0f%%" % (len(ranked), over, limit))

# Report each named region, given as NAME=X0,Y0,X1,Y1 in um
windows = []
for region_text in globals().get("regions", "").split():
    name, corners = region_text.split("=")
    window = pya.Box(*(round(float(value) * units) for value in corners.split(","))) & outline
    windows.append((name, window))
    window_free = (free & pya.Region(window)).area()
    if window_free == 0:
        raise RuntimeError("density: region %s holds no free area" % name)
    window_cells = sum((cell & window).area() for cell in cells if cell.overlaps(window))
    window_bins = [percent for percent, key in ranked if window.contains(bins[key][0].center())]
    print("density: region %s, cells %.0f um2 over %.0f um2, utilization %.1f%%, %d of %d bins above %.0f%%" % (
        name, window_cells / square, window_free / square, 100.0 * window_cells / window_free,
        sum(1 for percent in window_bins if percent > limit), len(window_bins), limit))

# Report the worst bins
print("density: worst bins (x and y in um from the die origin)")
for rank, (percent, key) in enumerate(ranked[:5], 1):
    box = bins[key][0]
    print("density:   %d  x %7.2f to %7.2f  y %6.2f to %6.2f  %5.1f%%" % (
        rank, box.left / units, box.right / units, box.bottom / units, box.top / units, percent))

# Set the colour ramp, pale yellow at the limit and red at full
stops = [(0.0, (49, 54, 149)), (limit / 200, (116, 173, 209)), (limit / 100, (255, 255, 191)),
         ((limit / 100 + 1) / 2, (244, 109, 67)), (1.0, (165, 0, 38))]

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return pya.QColor(*(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)))
    return pya.QColor(*stops[-1][1])

# Draw text as glyph polygons, because Qt has no font database in batch mode
font = pya.TextGenerator.default_generator()
cap_height = font.text("0", 0.001).bbox().height()

def draw_text(painter, text, x, baseline, height, align=0.0):
    glyphs = font.text(text.upper(), 0.001)
    factor = height / cap_height
    left = x - align * glyphs.bbox().width() * factor
    path = pya.QPainterPath()
    path.setFillRule(pya.Qt.OddEvenFill)
    for polygon in glyphs.each():
        contours = [polygon.each_point_hull()] + [polygon.each_point_hole(hole) for hole in range(polygon.holes())]
        for contour in contours:
            path.addPolygon(pya.QPolygonF([pya.QPointF(left + p.x * factor, baseline - p.y * factor) for p in contour]))
            path.closeSubpath()
    painter.fillPath(path, pya.QBrush(pya.QColor(0, 0, 0)))

# Lay out the page in pixels
width = int(globals().get("size", "900"))
margin = 10
scale = (width - 2 * margin) / outline.width()
map_height = round(outline.height() * scale)
height = margin + map_height + 100

def point(x, y):
    return pya.QPointF(margin + (x - outline.left) * scale, margin + (outline.top - y) * scale)

def pen(colour, width=1):
    line = pya.QPen(colour)
    line.setWidthF(width)
    return line

def rectangle(box):
    return pya.QRectF(point(box.left, box.top), point(box.right, box.bottom))

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, False)

# Fill the free part of every bin with its colour
painter.setPen(pya.Qt.NoPen)
for box, region, area in bins.values():
    if region.is_empty():
        continue
    painter.setBrush(pya.QBrush(colour(area / region.area())))
    for polygon in region.each():
        painter.drawPolygon(pya.QPolygonF([point(p.x, p.y) for p in polygon.each_point_hull()]))

# Draw the macros and name them
painter.setBrush(pya.QBrush(pya.QColor(160, 160, 160)))
painter.setPen(pen(pya.QColor(90, 90, 90), 1))
for name, box in macros:
    painter.drawRect(rectangle(box))
for name, box in macros:
    centre = rectangle(box).center()
    draw_text(painter, name.split("/")[0], centre.x, centre.y + 5, 10, 0.5)

# Outline the named regions
dashes = pen(pya.QColor(0, 0, 0), 1)
dashes.setStyle(pya.Qt.DashLine)
painter.setPen(dashes)
painter.setBrush(pya.Qt.NoBrush)
for name, window in windows:
    area = rectangle(window)
    painter.drawRect(area)
    label_width = font.text(name.upper(), 0.001).bbox().width() * 9 / cap_height
    painter.fillRect(pya.QRectF(area.left + 2, area.top + 2, label_width + 4, 13), pya.QColor(255, 255, 255))
    draw_text(painter, name, area.left + 4, area.top + 12, 9)

# Outline the worst bins with their rank
painter.setBrush(pya.Qt.NoBrush)
painter.setPen(pen(pya.QColor(0, 0, 0), 2))
for rank, (percent, key) in enumerate(ranked[:5], 1):
    area = rectangle(bins[key][0])
    painter.drawRect(area)
    draw_text(painter, str(rank), area.center().x, area.center().y + 3.5, 7, 0.5)

# Draw the outline
painter.setPen(pen(pya.QColor(60, 60, 60)))
painter.drawRect(rectangle(outline))

# Write the caption
top = margin + map_height
draw_text(painter, "%s  standard cell area over free area per %.0f um bin, overall %.1f percent" % (
    design, step / units, 100.0 * cell_area / free_area), margin, top + 22, 11)

# Draw the colour scale with its figures and the limit
bar_left = margin
bar_width = 500
bar_top = top + 34
for pixel in range(bar_width):
    painter.setPen(pen(colour(pixel / (bar_width - 1)), 1))
    painter.drawLine(bar_left + pixel, bar_top, bar_left + pixel, bar_top + 16)
painter.setPen(pen(pya.QColor(0, 0, 0), 1))
painter.drawRect(bar_left, bar_top, bar_width, 16)
for percent in range(0, 101, 20):
    x = bar_left + percent * bar_width / 100
    painter.drawLine(round(x), bar_top + 16, round(x), bar_top + 21)
    draw_text(painter, "%d" % percent, x, bar_top + 34, 9, 0.5)
limit_x = round(bar_left + limit * bar_width / 100)
painter.setPen(pen(pya.QColor(0, 0, 0), 2))
painter.drawLine(limit_x, bar_top - 4, limit_x, bar_top + 20)
draw_text(painter, "%.0f" % limit, limit_x, bar_top + 52, 9, 0.5)
draw_text(painter, "percent", bar_left + bar_width + 8, bar_top + 12, 9)

# Add a key to the grey and white areas
painter.setPen(pen(pya.QColor(90, 90, 90), 1))
painter.setBrush(pya.QBrush(pya.QColor(160, 160, 160)))
key_left = bar_left + bar_width + 100
painter.drawRect(key_left, bar_top, 16, 16)
draw_text(painter, "macro", key_left + 22, bar_top + 12, 9)
painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
painter.drawRect(key_left + 100, bar_top, 16, 16)
draw_text(painter, "halo, no rows", key_left + 122, bar_top + 12, 9)
painter.end()

if not image.save(out_path, "PNG"):
    raise RuntimeError("density: cannot write %s" % out_path)
print("density: wrote %s (%d x %d)" % (out_path, width, height))
