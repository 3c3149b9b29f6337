# Spare-cell report of a routed level

import collections
import fnmatch
import math
import os
import re
import sys
import odb

layout_path = os.environ["SPARE_DB"]
report_path = os.environ["SPARE_REPORT"]
marks_path = os.environ.get("SPARE_MARKS", "")
used_path = os.environ.get("SPARE_USED", "")
changed_path = os.environ.get("SPARE_CHANGED", "")
radius_um = float(os.environ.get("SPARE_RADIUS", "200"))

database = odb.dbDatabase.create()
if odb.read_db(database, layout_path) is None:
    sys.exit(f"spare report: cannot read {layout_path}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
radius = radius_um * units
lines = []


def say(text=""):
    print(text)
    lines.append(text)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def name_of(inst):
    return inst.getName().replace("\\", "")


# Sort the level's standard cells from the spares
# Fillers, pads, SRAMs and partitions are left out of the level's cells.
spare_pattern = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
clusters = collections.defaultdict(list)
others = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.getType().startswith("CORE") or master.getType() == "CORE_SPACER":
        continue
    match = spare_pattern.match(inst.getName())
    if match:
        clusters[match.group(1)].append((match.group(2), inst))
    else:
        others.append(inst)
if not clusters:
    sys.exit(f"spare report: no spare_* cells in {layout_path}")
spares = [(kind, inst) for members in clusters.values() for kind, inst in members]
ties = [inst for kind, inst in spares if kind in ("lo", "hi")]
gates = [inst for kind, inst in spares if kind not in ("lo", "hi")]
total = len(others) + len(spares)
cluster_centre = {}
for number, members in clusters.items():
    points = [centre(inst) for _, inst in members]
    cluster_centre[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

say(f"Spare cells of {block.getName()} in {layout_path}")
say()
say(f"Clusters: {len(clusters)}")
say(f"Standard cells of the level (fillers left out): {total}")
say(f"Spares without ties: {len(gates)} ({100 * len(gates) / total:.2f}% of the level's cells)")
say(f"Spares with ties: {len(spares)} ({100 * len(spares) / total:.2f}%)")
say()
say(f"{'kind':6} {'master':22} {'cells':>6} {'per cluster':>12}")
kinds = collections.Counter(kind for kind, _ in spares)
masters = {kind: inst.getMaster().getName() for kind, inst in spares}
for kind in ("dff", "mux", "nand", "nor", "inv", "xor", "aoi", "buf", "dly", "lo", "hi"):
    say(f"{kind:6} {masters.get(kind, '-'):22} {kinds[kind]:6d} {kinds[kind] / len(clusters):12.1f}")
for number, members in sorted(clusters.items()):
    if len(members) != 19:
        say(f"cluster {number} holds {len(members)} cells, not 19")

# Measure each cluster's extent and the farthest cell from its nearest cluster
say()
say(f"{'cluster':8} {'x um':>9} {'y um':>9} {'width um':>9} {'height um':>10}")
for number, members in sorted(clusters.items()):
    boxes = [inst.getBBox() for _, inst in members]
    width = (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)) / units
    height = (max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / units
    x, y = cluster_centre[number]
    say(f"spare_{number:3} {x / units:9.1f} {y / units:9.1f} {width:9.1f} {height:10.1f}")


def nearest_cluster(point):
    return min((math.hypot(point[0] - x, point[1] - y), number) for number, (x, y) in cluster_centre.items())


reach_um = float(os.environ.get("SPARE_REACH", "120"))
distances = sorted(((nearest_cluster(centre(inst)), name_of(inst)) for inst in others), reverse=True)
(distance, number), cell = distances[0]
beyond = sum(1 for (distance_to, _), _ in distances if distance_to > reach_um * units)
say()
say(f"Farthest standard cell from its nearest cluster centre: {cell}, {distance / units:.1f} um from spare_{number}")
say(f"Standard cells more than {reach_um:g} um from every cluster centre: {beyond} of {len(others)}")
for (distance_to, number_to), name in distances[:min(beyond, 5)]:
    say(f"  {name}: {distance_to / units:.1f} um from spare_{number_to}")


# Find the clusters near the logic that a later change is likely to touch
def clusters_near(cells):
    near = []
    for number, (x, y) in sorted(cluster_centre.items()):
        if any(math.hypot(x - cx, y - cy) <= radius for cx, cy in cells):
            near.append(number)
    return near


def report_near(title, cells):
    if not cells:
        sys.exit(f"spare report: no cells found for {title}")
    near = clusters_near([centre(inst) for inst in cells])
    flops = sum(1 for number in near for kind, _ in clusters[number] if kind == "dff")
    say(f"Clusters within {radius_um:g} um of {title} ({len(cells)} cells): {len(near)}, with {flops} spare flip-flops: "
        + " ".join(f"spare_{number}" for number in near))


say()
partitions = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("RM_IHPSG13")]
if partitions:
    report_near("the ring (u_ring/*)", [inst for inst in others if name_of(inst).startswith("u_ring/")])
    report_near("control (u_control/*)", [inst for inst in others if name_of(inst).startswith("u_control/")])
    report_near("ring and control", [inst for inst in others if name_of(inst).startswith(("u_ring/", "u_control/"))])
else:
    report_near("the path window (u_window/*)", [inst for inst in others if name_of(inst).startswith("u_window/")])
    # Trace each cfg_* pin through buffers and diodes to the registers that take it
    registers = set()
    for bterm in block.getBTerms():
        if not fnmatch.fnmatch(bterm.getName(), "cfg_*"):
            continue
        nets = [bterm.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster()
                if not iterm.isInputSignal():
                    continue
                if any(term.getSigType() == "CLOCK" for term in master.getMTerms()):
                    registers.add(inst)
                elif master.getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            nets.append(output.getNet())
    report_near("the cfg_* pin registers", sorted(registers, key=lambda inst: inst.getName()))

# Share of each kind used within the radius of the changed cells, for a change that names them
if used_path or changed_path:
    if not (used_path and changed_path):
        sys.exit("spare report: SPARE_USED and SPARE_CHANGED go together")
    with open(used_path) as stream:
        used = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    with open(changed_path) as stream:
        patterns = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    unknown = used - {inst.getName() for _, inst in spares}
    if unknown:
        sys.exit(f"spare report: used spares not in the layout: {' '.join(sorted(unknown))}")
    # A name with a wildcard is a pattern, and any other is matched whole, since bus indices hold brackets
    changed = [inst for inst in block.getInsts()
               if any(name_of(inst) == pattern or ("*" in pattern and fnmatch.fnmatchcase(name_of(inst), pattern))
                      for pattern in patterns)]
    pins = [block.findBTerm(pattern[4:]) for pattern in patterns if pattern.startswith("pin:")]
    if None in pins:
        sys.exit("spare report: a pin of SPARE_CHANGED is not in the layout")
    if not changed and not pins:
        sys.exit("spare report: no cell matches SPARE_CHANGED")
    changed_points = [centre(inst) for inst in changed]
    for bterm in pins:
        box = bterm.getBBox()
        changed_points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    say()
    say(f"Spares used by the change: {len(used)}; changed cells: {len(changed)}; new pins: {len(pins)}")
    say(f"{'kind':6} {'near':>5} {'used':>5} {'share':>7}")
    over = []
    for kind in ("dff", "mux", "nand", "nor", "inv", "xor", "aoi", "buf", "dly"):
        near = [inst for spare_kind, inst in spares if spare_kind == kind
                and any(math.hypot(centre(inst)[0] - x, centre(inst)[1] - y) <= radius for x, y in changed_points)]
        taken = [inst for inst in near if inst.getName() in used]
        share = 100 * len(taken) / len(near) if near else 0.0
        say(f"{kind:6} {len(near):5d} {len(taken):5d} {share:6.1f}%")
        if len(taken) * 2 > len(near):
            over.append(kind)
    far = sorted(name for name in used if not any(
        math.hypot(centre(block.findInst(name))[0] - x, centre(block.findInst(name))[1] - y) <= radius
        for x, y in changed_points))
    if far:
        say(f"Used spares beyond {radius_um:g} um of every changed cell: {' '.join(far)}")
    say("Kinds with more than half used: " + (" ".join(over) if over else "none"))
else:
    used = set()
    over = []

with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")

# Marks for the layout picture, a square over each cluster
if marks_path:
    die = block.getDieArea()
    side = max(die.xMax() - die.xMin(), die.yMax() - die.yMin()) / 60
    with open(marks_path, "w") as stream:
        for number, (x, y) in sorted(cluster_centre.items()):
            box = f"{(x - side / 2) / units:.2f} {(y - side / 2) / units:.2f} {(x + side / 2) / units:.2f} {(y + side / 2) / units:.2f}"
            stream.write(f"cell spare {box}\n")
            stream.write(f"label spare_{number} {box}\n")
        for name in sorted(used):
            x, y = centre(block.findInst(name))
            box = f"{(x - side / 3) / units:.2f} {(y - side / 3) / units:.2f} {(x + side / 3) / units:.2f} {(y + side / 3) / units:.2f}"
            stream.write(f"cell used {box}\n")
print(f"spare report: wrote {report_path}")

# The half-use rule fails the report
if over:
    sys.exit("spare report: FAIL, more than half of the " + " ".join(over) + " spares within reach used")
