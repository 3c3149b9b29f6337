# Bonding table of the quad-channel die

import re
import sys

table_path, def_path, bond_lef = sys.argv[1:4]
START = ".. The table below is written by make bonding-table-quad from the quad chip's DEF."
END = ".. End of the written table."

# Read the released table's rows
with open(table_path) as handle:
    text = handle.read()
released = text.split("\nQuad-channel die\n")[0]
rows = re.findall(r"\* - (\d+)\s+- (\w+)\s+- ``(\w+)``\s+- ``([^`]+)``\s+- ``(\w+)``", released)
if sorted(int(row[0]) for row in rows) != list(range(1, 65)):
    sys.exit(f"bonding-table-quad: the released table has {len(rows)} rows, not leads 1 to 64")
print(f"bonding-table-quad: {len(rows)} leads from the released table")

# Find the bond pads' centres in the DEF
with open(bond_lef) as handle:
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups())
with open(def_path) as handle:
    layout = handle.read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", layout).groups()]
centres = {}
for pad, x, y in re.findall(r"^\s*- IO_BOND_u_io/(\S+) bondpad\S* \+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", layout, re.M):
    centres[pad] = (float(x) / unit + width / 2, float(y) / unit + height / 2)
missing = [row[2] for row in rows if row[2] not in centres]
if missing:
    sys.exit(f"bonding-table-quad: no bond pad in {def_path} for {missing[:4]}")
print(f"bonding-table-quad: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(centres)} bond pads in {def_path}")

# Write the table into the quad-channel die's section
lines = [START, "", ".. list-table:: Bonding on the quad-channel die", "   :header-rows: 1",
         "   :widths: 7 8 30 16 23 8 8", ""]
header = ["Lead", "Edge", "Pad instance", "Pin", "Cell", "Bond pad x (um)", "Bond pad y (um)"]
lines += [f"   {'*' if index == 0 else ' '} - {name}" for index, name in enumerate(header)]
for lead, edge, pad, pin, cell in sorted(rows, key=lambda row: int(row[0])):
    x, y = centres[pad]
    fields = [lead, edge, f"``{pad}``", f"``{pin}``", f"``{cell}``", f"{x:.2f}", f"{y:.2f}"]
    lines += [f"   {'*' if index == 0 else ' '} - {field}" for index, field in enumerate(fields)]
lines += ["", END]
block = "\n".join(lines)
if START in text:
    head, rest = text.split(START, 1)
    text = head + block + rest.split(END, 1)[1]
else:
    text = text.rstrip("\n") + "\n\n" + block + "\n"
with open(table_path, "w") as handle:
    handle.write(text)
print(f"bonding-table-quad: wrote {len(rows)} rows into {table_path}")
