# Spares that a change used and the cells that it changed, from its start and final layouts

import os
import sys

import odb

start_path = os.environ["CHANGES_START"]
final_path = os.environ["CHANGES_FINAL"]
used_path = os.environ["CHANGES_USED"]
changed_path = os.environ["CHANGES_CHANGED"]


def connections(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    table = {"pin:" + bterm.getName(): {} for bterm in block.getBTerms()}
    blocks.update(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock())
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
        table[inst.getName()] = pins
    return table


# Partitions take a new pin at the chip, but their place is not the logic that the change reaches
blocks = set()

# Compare every instance's pins, which a metal-only change may reconnect but not add or remove
start = connections(start_path)
final = connections(final_path)
cells_start = {name for name in start if not name.startswith("pin:")}
cells_final = {name for name in final if not name.startswith("pin:")}
if cells_start != cells_final:
    sys.exit("changes: FAIL, the layouts hold different cells: %d only in the start, %d only in the final"
             % (len(cells_start - cells_final), len(cells_final - cells_start)))
moved = sorted(name for name in final if final[name] != start.get(name))
used = [name for name in moved if name.startswith("spare_") and "_lo" not in name and "_hi" not in name]
changed = [name for name in moved if not name.startswith("spare_") and name not in blocks]
if sorted(name for name in start if name not in final):
    sys.exit("changes: FAIL, pins removed")
if not used:
    sys.exit("changes: FAIL, no spare was reconnected")
with open(used_path, "w") as stream:
    stream.write("".join(name + "\n" for name in used))
with open(changed_path, "w") as stream:
    stream.write("".join(name.replace("\\", "") + "\n" for name in changed))
print("changes: %d spares used, %d other cells or new pins reconnected" % (len(used), len(changed)))
for name in used + changed:
    print("changes:   %s" % name)
