# Signal routing above the top signal layer
import os
import sys
import odb


def fail(message):
    print(f"top_layer: {message}")
    sys.exit(1)


# Read the technology, the cell abstracts and the routed chip
database = odb.dbDatabase.create()
for path in os.environ["TOPLAYER_LEFS"].split():
    if not os.path.isfile(path):
        fail(f"missing {path}")
    odb.read_lef(database, path)
if database.getTech() is None or not database.getTech().getLayers():
    fail("no technology read from the LEF files")
chip = odb.read_def(database.getTech(), os.environ["TOPLAYER_DEF"])
if chip is None:
    fail(f"cannot read {os.environ['TOPLAYER_DEF']}")
block = chip.getBlock()
tech = database.getTech()
print(f"top_layer: read {block.getName()} with {len(block.getInsts())} instances and {len(block.getNets())} nets")

# List the layers above the top signal layer
limit = tech.findLayer(os.environ["TOPLAYER_TOP"])
if limit is None:
    fail(f"no layer {os.environ['TOPLAYER_TOP']} in the technology")
above = [layer for layer in tech.getLayers()
         if layer.getNumber() > limit.getNumber() and layer.getType() in ("ROUTING", "CUT")]
above_names = {layer.getName() for layer in above}
if not above_names:
    fail(f"no routing or cut layer above {limit.getName()}")
print(f"top_layer: layers above {limit.getName()}: {' '.join(sorted(above_names))}")


def via_layers(via):
    return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


units = block.getDefUnits()

# Walk every net's routing and special routing
signals = 0
supplies = 0
segments = 0
vias = 0
misses = []
supply_shapes = []
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    if supply:
        supplies += 1
    else:
        signals += 1
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.append((via_layers(via), corners(shape), True))
                else:
                    shapes.append(({step.layer.getName()}, corners(shape), False))
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append((via_layers(via), corners(box), True))
            else:
                shapes.append(({box.getTechLayer().getName()}, corners(box), False))
    for layers, box, is_via in shapes:
        if not is_via:
            segments += 1
        else:
            vias += 1
        high = layers & above_names
        if not high:
            continue
        if supply:
            for name in sorted(high):
                supply_shapes.append(f"{name} {' '.join(map(str, box))}")
        else:
            misses.append(f"{net.getName()} {'via' if is_via else 'wire'} on {' '.join(sorted(high))} at {' '.join(f'{value / units:.3f}' for value in box)} um")

# Count the ports on the layers above
ports = {"signal": 0, "supply": 0}
for term in block.getBTerms():
    kind = "supply" if term.getSigType() in ("POWER", "GROUND") else "signal"
    for pin in term.getBPins():
        if any(box.getTechLayer().getName() in above_names for box in pin.getBoxes()):
            ports[kind] += 1
print(f"top_layer: {signals} signal nets, {supplies} supply nets, {segments} wire segments and {vias} vias read")
print(f"top_layer: {ports['signal']} signal and {ports['supply']} supply port pins above {limit.getName()}, left to the GDS pass")
print(f"top_layer: {len(supply_shapes)} supply shapes above {limit.getName()}")

# Write the supply shapes for the GDS pass
with open(os.environ["TOPLAYER_SUPPLY"], "w") as stream:
    stream.write(f"units {units}\n")
    stream.write("\n".join(supply_shapes) + "\n")

for miss in misses[:20]:
    print(f"top_layer: signal {miss}")
print(f"top_layer: {len(misses)} signal wires or vias above {limit.getName()}")
sys.exit(1 if misses or not supply_shapes else 0)
