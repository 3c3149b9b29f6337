# Spare cluster plan

import math
import os
import sys
import odb

start_path = os.environ["SPARE_START"]
plan_path = os.environ["SPARE_PLAN"]
fillers_path = os.environ["SPARE_FILLERS"]
pitch_um = float(os.environ.get("SPARE_PITCH", "170"))
reach_um = float(os.environ.get("SPARE_REACH", "85"))

database = odb.dbDatabase.create()
if odb.read_db(database, start_path) is None:
    sys.exit(f"spare plan: cannot read {start_path}")
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()
metal1 = tech.findLayer("Metal1")
core = block.getCoreArea()
print(f"spare plan: {block.getName()} from {start_path}")

# Cluster contents
# Each entry is kind, master, count and the input pins tied low, and RESET_B goes to the tiehi. The gates
# are placed widest first, so that the flip-flops sit nearest the point, and the ties after them.
CLUSTER = [
    ("dff", "sg13g2_sdfrbpq_1", 2, ["D", "SCD", "SCE", "CLK"]),
    ("mux", "sg13g2_mux2_1", 2, ["A0", "A1", "S"]),
    ("dly", "sg13g2_dlygate4sd3_1", 1, ["A"]),
    ("xor", "sg13g2_xor2_1", 1, ["A", "B"]),
    ("aoi", "sg13g2_a21oi_1", 1, ["A1", "A2", "B1"]),
    ("buf", "sg13g2_buf_2", 1, ["A"]),
    ("nand", "sg13g2_nand2_1", 2, ["A", "B"]),
    ("nor", "sg13g2_nor2_1", 2, ["A", "B"]),
    ("inv", "sg13g2_inv_1", 2, ["A"]),
    ("lo", "sg13g2_tielo", 4, []),
    ("hi", "sg13g2_tiehi", 1, []),
]
TIE_FANOUT = 8


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# Find the standard-cell area
# A level with partitions keeps the strip between their rows and the channel between their columns,
# and leaves the narrow rows along the core's edges outside the partitions.
rows = []
for row in block.getRows():
    left, bottom, right, top = box_of(row.getBBox())
    rows.append({"left": left, "bottom": bottom, "right": right, "top": top,
                 "orient": row.getOrient(), "site": row.getSite().getWidth()})
partitions = [box_of(inst.getBBox()) for inst in block.getInsts()
              if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("RM_IHPSG13")]
areas = [(row["left"], row["bottom"], row["right"], row["top"]) for row in rows]
if partitions:
    middle_x = (core.xMin() + core.xMax()) / 2
    middle_y = (core.yMin() + core.yMax()) / 2
    strip = (max(box[3] for box in partitions if box[3] < middle_y), min(box[1] for box in partitions if box[1] > middle_y))
    channel = (max(box[2] for box in partitions if box[2] < middle_x), min(box[0] for box in partitions if box[0] > middle_x))
    print(f"spare plan: {len(partitions)} partitions, strip y {strip[0] / units:.2f} to {strip[1] / units:.2f} um, "
          f"channel x {channel[0] / units:.2f} to {channel[1] / units:.2f} um")
    kept = []
    for left, bottom, right, top in areas:
        if bottom >= strip[0] and top <= strip[1]:
            kept.append((left, bottom, right, top))
        elif left < channel[1] and right > channel[0]:
            kept.append((max(left, channel[0]), bottom, min(right, channel[1]), top))
    areas = kept
print(f"spare plan: {len(areas)} row pieces in the standard-cell area")


def nearest_in_area(x, y):
    best = None
    for left, bottom, right, top in areas:
        near_x = min(max(x, left), right)
        near_y = min(max(y, bottom), top)
        distance = math.hypot(near_x - x, near_y - y)
        if best is None or distance < best[0]:
            best = (distance, near_x, near_y)
    return best


# Place the grid points, moving those on a macro or halo into the nearest area within reach
pitch = int(round(pitch_um * units))
reach = reach_um * units
points = []
moved = dropped = 0
y = core.yMin() + pitch // 2
while y <= core.yMax():
    x = core.xMin() + pitch // 2
    while x <= core.xMax():
        distance, near_x, near_y = nearest_in_area(x, y)
        if distance == 0:
            points.append((x, y))
        elif distance <= reach:
            points.append((int(near_x), int(near_y)))
            moved += 1
        else:
            dropped += 1
        x += pitch
    y += pitch
print(f"spare plan: {len(points) + dropped} grid points at {pitch_um:g} um, {len(points)} kept "
      f"({moved} moved within {reach_um:g} um), {dropped} dropped")

# Collect the filler runs of each row
row_of = {}
for index, row in enumerate(rows):
    row_of.setdefault(row["bottom"], []).append(index)


def find_row(x, y):
    for index in row_of.get(y, []):
        if rows[index]["left"] <= x < rows[index]["right"]:
            return index
    return None


fillers = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_fill_"):
        left, bottom, right, _ = box_of(inst.getBBox())
        index = find_row(left, bottom)
        if index is None:
            sys.exit(f"spare plan: filler {inst.getName()} stands on no row")
        fillers.setdefault(index, []).append((left, right, inst.getName()))
runs = {}
for index, pieces in fillers.items():
    pieces.sort()
    merged = []
    for left, right, name in pieces:
        if merged and merged[-1][1] == left:
            merged[-1][1] = right
            merged[-1][2].append((left, right, name))
        else:
            merged.append([left, right, [(left, right, name)]])
    runs[index] = merged

# Check that every row is full, so that only the spares' leftovers need filler again
empty_sites = 0
width_by_row = {index: 0 for index in range(len(rows))}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType().startswith("PAD") or master.getType() == "COVER":
        continue
    left, bottom, right, _ = box_of(inst.getBBox())
    index = find_row(left, bottom)
    if index is not None:
        width_by_row[index] += right - left
for index, row in enumerate(rows):
    empty_sites += (row["right"] - row["left"] - width_by_row[index]) // row["site"]
print(f"spare plan: {len(block.getInsts())} instances, {sum(len(p) for p in fillers.values())} fillers, "
      f"{empty_sites} empty sites in {len(rows)} rows")
if empty_sites != 0:
    sys.exit("spare plan: the rows are not fully filled")

# Collect Metal1 shapes that a spare must not overlap
# Signal wires and vias count with the Metal1 spacing around them. Supply shapes count only where they
# reach into a row beyond its rails.
spacing = metal1.getSpacing()
blocked = []


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    origin_x, origin_y = shape.getViaXY()
    for box in via.getBoxes():
        if box.getTechLayer() == metal1:
            yield (origin_x + box.xMin(), origin_y + box.yMin(), origin_x + box.xMax(), origin_y + box.yMax())


signal_shapes = 0
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    origin_x, origin_y = box.getViaXY()
                    shapes = [(origin_x + part.xMin(), origin_y + part.yMin(), origin_x + part.xMax(), origin_y + part.yMax())
                              for part in via.getBoxes() if part.getTechLayer() == metal1]
                elif box.getTechLayer() == metal1:
                    shapes = [box_of(box)]
                else:
                    shapes = []
                for shape in shapes:
                    blocked.append(("supply", shape))
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                for box in via_boxes(shape):
                    blocked.append(("signal", box))
                    signal_shapes += 1
            elif shape.getTechLayer() == metal1:
                blocked.append(("signal", box_of(shape)))
                signal_shapes += 1
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() == metal1:
                blocked.append(("signal", box_of(box)))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() == metal1:
        blocked.append(("signal", box_of(box)))
for blockage in block.getBlockages():
    blocked.append(("signal", box_of(blockage.getBBox())))
print(f"spare plan: {signal_shapes} signal shapes on Metal1, Metal1 spacing {spacing / units:.2f} um")

# Take the blocked stretches out of each row's filler runs
rail_band = int(0.3 * units)
row_height = rows[0]["top"] - rows[0]["bottom"]


def rows_near(bottom, top):
    first = (bottom - core.yMin()) // row_height - 1
    last = (top - core.yMin()) // row_height + 1
    for step in range(first, last + 1):
        yield from row_of.get(core.yMin() + step * row_height, [])


cuts = {}
for kind, (left, bottom, right, top) in blocked:
    if kind == "signal":
        left, bottom, right, top = left - spacing, bottom - spacing, right + spacing, top + spacing
    for index in rows_near(bottom, top):
        row = rows[index]
        low, high = row["bottom"], row["top"]
        if kind == "supply":
            low, high = low + rail_band, high - rail_band
        if bottom < high and top > low and left < row["right"] and right > row["left"]:
            cuts.setdefault(index, []).append((left, right))
free = {}
for index, merged in runs.items():
    pieces = [(left, right) for left, right, _ in merged]
    for cut_left, cut_right in sorted(cuts.get(index, [])):
        site = rows[index]["site"]
        origin = rows[index]["left"]
        # Round the cut out to whole sites
        cut_left = origin + ((cut_left - origin) // site) * site
        cut_right = origin + -(-(cut_right - origin) // site) * site
        next_pieces = []
        for left, right in pieces:
            if cut_right <= left or cut_left >= right:
                next_pieces.append((left, right))
                continue
            if cut_left > left:
                next_pieces.append((left, cut_left))
            if cut_right < right:
                next_pieces.append((cut_right, right))
        pieces = next_pieces
    free[index] = pieces
print(f"spare plan: {sum(len(p) for p in free.values())} free stretches, "
      f"{sum(r - l for p in free.values() for l, r in p) / units:.0f} um of row")

# Keep only stretches inside the standard-cell area
area_free = {}
for index, pieces in free.items():
    kept = []
    for left, right in pieces:
        for area_left, area_bottom, area_right, area_top in areas:
            if area_bottom == rows[index]["bottom"] and left < area_right and right > area_left:
                site = rows[index]["site"]
                origin = rows[index]["left"]
                low = origin + -(-(max(left, area_left) - origin) // site) * site
                high = origin + ((min(right, area_right) - origin) // site) * site
                if high > low:
                    kept.append((low, high))
    area_free[index] = kept


# Place each cluster's cells into the free stretch nearest its point
def place(point, width):
    best = None
    candidates = []
    for index in area_free:
        row = rows[index]
        candidates.append((abs((row["bottom"] + row["top"]) / 2 - point[1]), index))
    for offset_y, index in sorted(candidates):
        if best is not None and offset_y >= best[0]:
            break
        row = rows[index]
        site = row["site"]
        for piece, (left, right) in enumerate(area_free[index]):
            if right - left < width:
                continue
            want = row["left"] + round((point[0] - width / 2 - row["left"]) / site) * site
            x = min(max(want, left), right - width)
            distance = math.hypot(x + width / 2 - point[0], offset_y)
            if best is None or distance < best[0]:
                best = (distance, index, piece, x)
    if best is None:
        return None
    distance, index, piece, x = best
    left, right = area_free[index][piece]
    replacement = []
    if x > left:
        replacement.append((left, x))
    if x + width < right:
        replacement.append((x + width, right))
    area_free[index][piece:piece + 1] = replacement
    return index, x, distance


masters = {master: database.findMaster(master) for _, master, _, _ in CLUSTER}
cells = []
nets = []
removed = []
spreads = []
for number, point in enumerate(points, start=1):
    prefix = f"spare_{number:02d}"
    placed = []

    def put(kind, master, copy, target):
        width = masters[master].getWidth()
        result = place(target, width)
        if result is None:
            sys.exit(f"spare plan: no free stretch for {prefix}_{kind}{copy}")
        index, x, _ = result
        row = rows[index]
        cell = {"name": f"{prefix}_{kind}{copy}", "kind": kind, "master": master, "x": x, "y": row["bottom"],
                "width": width, "orient": row["orient"], "row": index,
                "distance": math.hypot(x + width / 2 - point[0], (row["bottom"] + row["top"]) / 2 - point[1])}
        placed.append(cell)
        return cell

    # Place the gates and flip-flops nearest the point
    for kind, master, count, _ in CLUSTER:
        if kind not in ("lo", "hi"):
            for copy in range(1, count + 1):
                put(kind, master, copy, point)

    # Group the tied-low pins by place, at most eight a group, farthest first
    # Each tielo then goes nearest its group, and the tiehi nearest the flip-flops.
    loads = []
    for cell in placed:
        pins = next(pins for kind, _, _, pins in CLUSTER if kind == cell["kind"])
        for pin in pins:
            loads.append((cell["x"] + cell["width"] / 2, cell["y"] + row_height / 2, cell["name"], pin))
    groups = []
    while loads:
        centre_x = sum(load[0] for load in loads) / len(loads)
        centre_y = sum(load[1] for load in loads) / len(loads)
        seed = max(loads, key=lambda load: math.hypot(load[0] - centre_x, load[1] - centre_y))
        group = sorted(loads, key=lambda load: (math.hypot(load[0] - seed[0], load[1] - seed[1]), load[2], load[3]))
        group = group[:TIE_FANOUT]
        groups.append(group)
        loads = [load for load in loads if load not in group]
    low_count = next(count for kind, _, count, _ in CLUSTER if kind == "lo")
    if len(groups) > low_count:
        sys.exit(f"spare plan: {prefix} needs {len(groups)} tielo cells")
    for copy, group in enumerate(sorted(groups, key=lambda group: (min(load[0] for load in group), min(load[1] for load in group))), start=1):
        target = (sum(load[0] for load in group) / len(group), sum(load[1] for load in group) / len(group))
        tie = put("lo", "sg13g2_tielo", copy, target)
        nets.append((f"{tie['name']}_net", tie["name"], "L_LO", [(load[2], load[3]) for load in group]))
    if len(groups) < low_count:
        sys.exit(f"spare plan: {prefix} leaves a tielo without a load")
    flops = [cell for cell in placed if cell["kind"] == "dff"]
    target = (sum(cell["x"] + cell["width"] / 2 for cell in flops) / len(flops),
              sum(cell["y"] + row_height / 2 for cell in flops) / len(flops))
    high = put("hi", "sg13g2_tiehi", 1, target)
    nets.append((f"{high['name']}_net", high["name"], "L_HI", [(cell["name"], "RESET_B") for cell in flops]))

    # Note the filler under each cell
    for cell in placed:
        for left, right, merged in runs[cell["row"]]:
            for filler_left, filler_right, name in merged:
                if filler_left < cell["x"] + cell["width"] and filler_right > cell["x"]:
                    removed.append((name, cell["row"], filler_left, filler_right))
    cells.extend(placed)
    far = max(cell["distance"] for cell in placed)
    xs = [cell["x"] for cell in placed] + [cell["x"] + cell["width"] for cell in placed]
    ys = [cell["y"] for cell in placed]
    spreads.append(far)
    print(f"spare plan: {prefix} at {point[0] / units:8.2f} {point[1] / units:8.2f} um, {len(placed)} cells in "
          f"{len(set(cell['row'] for cell in placed))} rows, {(max(xs) - min(xs)) / units:.1f} x "
          f"{(max(ys) - min(ys)) / units + 3.78:.1f} um, farthest cell centre {far / units:.1f} um from the point")

# Check that no filler is shared by two spares and that spares do not overlap
removed = sorted(set(removed), key=lambda entry: (entry[1], entry[2]))
placed_boxes = sorted((cell["row"], cell["x"], cell["x"] + cell["width"], cell["name"]) for cell in cells)
for first, second in zip(placed_boxes, placed_boxes[1:]):
    if first[0] == second[0] and second[1] < first[2]:
        sys.exit(f"spare plan: {first[3]} overlaps {second[3]}")

# Write the plan
# Lines: point, cell, net with its driver and loads, and each filler that the spares replace.
with open(plan_path, "w") as stream:
    for number, point in enumerate(points, start=1):
        stream.write(f"point spare_{number:02d} {point[0]} {point[1]}\n")
    for cell in cells:
        stream.write(f"cell {cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}\n")
    for name, driver, pin, loads in nets:
        stream.write(f"net {name} {driver}/{pin} " + " ".join(f"{inst}/{load}" for inst, load in loads) + "\n")
    for name, _, _, _ in removed:
        stream.write(f"remove {name}\n")
with open(fillers_path, "w") as stream:
    stream.write(f"# Generated by flow/spare/plan.py from {os.path.basename(os.path.dirname(start_path))}/"
                 f"{os.path.basename(start_path)}: the {len(removed)} fillers that the spares replace\n")
    for name, _, _, _ in removed:
        stream.write(f"{name}\n")
spare_count = sum(1 for cell in cells if cell["kind"] not in ("lo", "hi"))
print(f"spare plan: {len(points)} clusters, {spare_count} spares and {len(cells) - spare_count} ties, "
      f"{len(nets)} tie nets, {len(removed)} fillers replaced, farthest cell centre {max(spreads) / units:.1f} um "
      f"from its point")
print(f"spare plan: wrote {plan_path} and {fillers_path}")
