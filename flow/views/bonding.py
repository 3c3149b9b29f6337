# Bond pads against the bonding table

import os
import re
import sys

import klayout.db as db

table_path, def_path, gds_path = sys.argv[1:4]
lef_paths = sys.argv[4:]
problems = []


# Return the text of the tables that the die is held to
# BONDING_DIE=quad takes the tables of a section whose title or caption names the quad-channel die, and
# the released ones where there is none, since the derivative keeps the package and its bonding order.
def die_tables(text, die):
    lines = text.split("\n")
    sections, title, start = [], "", 0
    for number in range(1, len(lines)):
        if re.fullmatch(r"([=\-~^\"'`#*+])\1+\s*", lines[number]) and lines[number - 1].strip() \
                and not lines[number - 1].startswith((" ", "\t")):
            sections.append((title, "\n".join(lines[start:number - 1])))
            title, start = lines[number - 1], number - 1
    sections.append((title, "\n".join(lines[start:])))
    quad = re.compile(r"quad|four.channel|derivative", re.I)
    tables = [(quad.search(title + " ".join(re.findall(r"list-table::.*", body))) is not None, body)
              for title, body in sections if "list-table" in body]
    released = "\n".join(body for derived, body in tables if not derived)
    derived = "\n".join(body for derived, body in tables if derived)
    if die == "quad" and derived:
        print("Table: the quad-channel die's own table")
        return derived
    if die == "quad":
        print("Table: no table of the quad-channel die, so the released table holds")
    return released


# Read the table: lead, edge, pad instance, pin and cell
with open(table_path) as handle:
    text = die_tables(handle.read(), os.environ.get("BONDING_DIE", ""))
    rows = re.findall(r"\* - (\d+)\s+- (\w+)\s+- ``(\w+)``\s+- ``([^`]+)``\s+- ``(\w+)``", text)
table = {pad: (int(lead), edge.lower(), pin, cell) for lead, edge, pad, pin, cell in rows}
positions = {pad: (float(x), float(y)) for pad, x, y in re.findall(
    r"\* - \d+\s+- \w+\s+- ``(\w+)``\s+- ``[^`]+``\s+- ``\w+``\s+- ([\d.]+)\s+- ([\d.]+)", text)}
leads = sorted(row[0] for row in table.values())
if leads != list(range(1, 65)):
    problems.append(f"the table lists leads {leads[:5]}... ({len(rows)} rows), not 1 to 64 once each")
print(f"Table {table_path}: {len(rows)} leads")

# Read the pad masters' sizes
sizes = {}
for path in lef_paths:
    with open(path) as handle:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
            sizes[name] = (float(width), float(height))

# Read the final DEF: die, pad and bond pad placements, and the net on each bond pad
with open(def_path) as handle:
    text = handle.read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
placed = {}
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text, re.M):
    if master.startswith("sg13g2_IOPad") or master.startswith("bondpad"):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / unit, float(y) / unit
        placed[name] = (master, (left, bottom, left + width, bottom + height))
bond_nets = {}
for net, body in re.findall(r"^\s*- (\S+) \( PIN \S+ \)(.*?);", text, re.M | re.S):
    for bond in re.findall(r"\( IO_BOND_(\S+) pad \)", body):
        bond_nets[bond] = net.replace("\\", "")
pads = {name: value for name, value in placed.items() if value[0].startswith("sg13g2_IOPad")}
print(f"DEF {def_path}: die {die}, {len(pads)} pads, {len(bond_nets)} bond pads on port nets")

# Find each pad's edge, place along the edge in lead order, pin and cell
found = {}
for name, (master, (left, bottom, right, top)) in pads.items():
    gaps = {"west": left - die[0], "south": bottom - die[1], "east": die[2] - right, "north": die[3] - top}
    edge = min(gaps, key=gaps.get)
    along = {"west": -top, "south": left, "east": bottom, "north": -right}[edge]
    short = name.split("/")[-1]
    found[short] = (edge, along, bond_nets.get(name, "(no bond pad net)"), master)
for edge in ("west", "south", "east", "north"):
    wanted = [pad for pad, row in sorted(table.items(), key=lambda item: item[1][0]) if row[1] == edge]
    order = [pad for pad, value in sorted(found.items(), key=lambda item: item[1][1]) if value[0] == edge]
    if wanted != order:
        problems.append(f"{edge} edge: final DEF order {order[:16]}, table order {wanted[:16]}")
for pad, (lead, edge, pin, cell) in sorted(table.items(), key=lambda item: item[1][0]):
    if pad not in found:
        problems.append(f"lead {lead}: {pad} is not in the final DEF")
        continue
    if found[pad][2] != pin or found[pad][3] != cell:
        problems.append(f"lead {lead}: {pad} joins {found[pad][2]} as {found[pad][3]}, the table says {pin} as {cell}")
for pad in sorted(set(found) - set(table)):
    problems.append(f"{pad} is in the final DEF but not in the table")
print(f"Compared {len(found)} pads of the final DEF with the table: edge, order along the edge, pin and cell")

# Check the bond pads' centres where the table gives them
if positions:
    moved = 0
    for pad, (x, y) in sorted(positions.items()):
        bond = placed.get(f"IO_BOND_u_io/{pad}")
        if bond is None:
            continue
        left, bottom, right, top_edge = bond[1]
        centre = ((left + right) / 2, (bottom + top_edge) / 2)
        if abs(centre[0] - x) > 0.005 or abs(centre[1] - y) > 0.005:
            moved += 1
            problems.append(f"{pad}: bond pad centre {centre[0]:.2f} {centre[1]:.2f} in the final DEF, the table says {x:.2f} {y:.2f}")
    if len(positions) != len(table):
        problems.append(f"the table gives bond pad positions for {len(positions)} of {len(table)} leads")
    print(f"Compared {len(positions)} bond pad centres of the final DEF with the table: {moved} differ")

# Match the pads, bond pads and pin labels in the GDS
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
cells = {}
for instance in top.each_inst():
    box = instance.dbbox()
    cells.setdefault(instance.cell.name, []).append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
matched = 0
for name, (master, (left, bottom, right, top_edge)) in placed.items():
    centre = ((left + right) / 2, (bottom + top_edge) / 2)
    if any(abs(x - centre[0]) < 0.01 and abs(y - centre[1]) < 0.01 for x, y in cells.get(master, [])):
        matched += 1
    else:
        problems.append(f"{name} ({master}) at {centre} has no cell in the GDS")
streamed = sum(len(places) for master, places in cells.items() if master.startswith(("sg13g2_IOPad", "bondpad")))
if streamed != len(placed):
    problems.append(f"the GDS places {streamed} pad and bond pad cells, the final DEF {len(placed)}")
labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 25:
        labels += [(shape.text.string, shape.dtext.x, shape.dtext.y) for shape in top.shapes(index).each(db.Shapes.STexts)]
labelled = 0
for pad, (lead, edge, pin, cell) in table.items():
    bond = placed.get(f"IO_BOND_u_io/{pad}")
    if bond is None:
        problems.append(f"lead {lead}: no bond pad for {pad}")
        continue
    left, bottom, right, top_edge = bond[1]
    if any(label == pin and left <= x <= right and bottom <= y <= top_edge for label, x, y in labels):
        labelled += 1
    else:
        problems.append(f"lead {lead}: no label {pin} on the bond pad of {pad} in the GDS")
print(f"GDS {gds_path}: {matched} of {len(placed)} pads and bond pads placed as in the DEF, {labelled} of {len(table)} leads labelled with their pin")

for problem in problems[:12]:
    print(f"  {problem}")
print(f"views clarion_fec bonding: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
