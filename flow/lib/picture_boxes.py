# Outlines for the layout picture

import collections
import os
import sys
import odb


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        print(f"picture: cannot read {path}")
        sys.exit(1)
    return database.getChip().getBlock()


def sram(instance):
    return instance.getMaster().isBlock() and instance.getMaster().getName().startswith("RM_IHPSG13")


def label(name):
    return name.replace("\\", "").split("/")[0].replace("g_channel[", "u_channel").replace("].u_channel", "").replace("].", ".")


block = read(os.environ["PICTURE_DB"])
units = block.getDbUnitsPerMicron()
lines = []


def add(kind, name, box):
    lines.append(f"{kind} {name} {box.xMin() / units:.2f} {box.yMin() / units:.2f} {box.xMax() / units:.2f} {box.yMax() / units:.2f}")


add("die", block.getName(), block.getDieArea())

# List the pads, partitions and SRAMs
channel = None
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType().startswith("PAD"):
        add("pad", "-", instance.getBBox())
    elif sram(instance):
        add("sram", label(instance.getName()), instance.getBBox())
    elif master.isBlock():
        add("partition", label(instance.getName()), instance.getBBox())
        if "PICTURE_CHANNEL_DB" in os.environ:
            # Place the partition's SRAMs by its orientation, assuming the usual ones
            channel = channel or read(os.environ["PICTURE_CHANNEL_DB"])
            place = instance.getBBox()
            orient = instance.getOrient()
            for inner in channel.getInsts():
                if sram(inner):
                    outline = inner.getBBox()
                    xs = [outline.xMin(), outline.xMax()]
                    ys = [outline.yMin(), outline.yMax()]
                    if orient in ("MY", "R180"):
                        xs = [place.xMax() - x for x in xs]
                    else:
                        xs = [place.xMin() + x for x in xs]
                    if orient in ("MX", "R180"):
                        ys = [place.yMax() - y for y in ys]
                    else:
                        ys = [place.yMin() + y for y in ys]
                    box = odb.Rect(min(xs), min(ys), max(xs), max(ys))
                    add("sram", label(inner.getName()), box)

# Draw each unit's standard cells by their first level of hierarchy, named at their median
cells = collections.defaultdict(list)
for instance in block.getInsts():
    name = instance.getName()
    if "/" in name and instance.getMaster().getType() == "CORE":
        cells[label(name)].append(instance.getBBox())
for name, boxes in sorted(cells.items()):
    if len(boxes) < 100:
        continue
    for box in boxes:
        add("cell", name, box)
    middle_x = sorted((box.xMin() + box.xMax()) / 2 for box in boxes)[len(boxes) // 2]
    middle_y = sorted((box.yMin() + box.yMax()) / 2 for box in boxes)[len(boxes) // 2]
    lines.append(f"unit {name} {middle_x / units:.2f} {middle_y / units:.2f} {middle_x / units:.2f} {middle_y / units:.2f}")

with open(os.environ["PICTURE_OUT"], "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"picture: {len(lines)} outlines of {block.getName()} written to {os.environ['PICTURE_OUT']}")
