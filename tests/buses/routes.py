# Bus routes of the routed chip

import heapq
import re
import sys

import odb

if len(sys.argv) != 5:
    sys.exit("routes: usage routes.py ODB CHANNELS OUT_TSV PARTITION_ODB")
odb_path, channel_count, out_path, partition_path = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
chip = database.getChip()
if chip is None:
    sys.exit(f"routes: no design in {odb_path}")
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()
print(f"routes: {odb_path}, {len(block.getInsts())} instances, {len(block.getNets())} nets")


def plain(name):
    return name.replace("\\", "")


def term_name(iterm):
    return plain(iterm.getInst().getName()) + "/" + plain(iterm.getMTerm().getName())


def is_repeater(inst):
    return re.match(r"sg13g2_(buf|inv|dlygate)", inst.getMaster().getName()) is not None


def is_inserted(inst):
    return re.search(r"_\d+_$", plain(inst.getName())) is None


def is_functional(iterm):
    master = iterm.getInst().getMaster()
    if master.getType() == "CORE_ANTENNACELL" or "antenna" in master.getName():
        return False
    return iterm.getMTerm().getName() not in ("SCD", "SCE")


# Build the routed tree of a net as a graph of points per layer
graphs = {}


def graph(net):
    if net.getId() in graphs:
        return graphs[net.getId()]
    edges = {}
    terms = {}

    def link(a, b, layer, length):
        edges.setdefault(a, []).append((b, layer, length))
        edges.setdefault(b, []).append((a, layer, length))

    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            layer = path.layer.getName()
            node = (path.point.getX(), path.point.getY(), layer)
            edges.setdefault(node, [])
            if path.iterm is not None:
                terms[path.iterm.getId()] = node
            while paths.getNextShape(shape):
                x, y = shape.point.getX(), shape.point.getY()
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                    layer = top if layer == bottom else bottom
                    step = (x, y, layer)
                    link(node, step, "via", 0)
                else:
                    layer = shape.layer.getName()
                    step = (x, y, layer)
                    link(node, step, layer, abs(x - node[0]) + abs(y - node[1]))
                if shape.iterm is not None:
                    terms[shape.iterm.getId()] = step
                node = step
    graphs[net.getId()] = (edges, terms)
    return edges, terms


# Find the node of a pin, or the nearest point of the tree where the router joined it mid-segment
def node_of(net, iterm):
    edges, terms = graph(net)
    if iterm.getId() in terms:
        return terms[iterm.getId()]
    if not edges:
        return None
    box = iterm.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    return min(edges, key=lambda node: abs(node[0] - x) + abs(node[1] - y))


# Return the length per layer from one pin of a net to another along its routed tree
def route(net, source, sink):
    edges, _ = graph(net)
    start, goal = node_of(net, source), node_of(net, sink)
    if start is None or goal is None:
        return {}
    distance = {start: 0}
    before = {}
    queue = [(0, start)]
    while queue:
        length, node = heapq.heappop(queue)
        if node == goal:
            break
        if length > distance[node]:
            continue
        for other, layer, step in edges.get(node, []):
            if length + step < distance.get(other, float("inf")):
                distance[other] = length + step
                before[other] = (node, layer, step)
                heapq.heappush(queue, (length + step, other))
    layers = {}
    node = goal
    while node in before:
        node, layer, step = before[node]
        if layer != "via":
            layers[layer] = layers.get(layer, 0) + step / micron
    return layers


# Place the partitions and their SRAMs in the chip
partition_database = odb.dbDatabase.create()
odb.read_db(partition_database, partition_path)
if partition_database.getChip() is None:
    sys.exit(f"routes: no design in {partition_path}")
partition_block = partition_database.getChip().getBlock()
partition_die = partition_block.getDieArea()
if partition_block.getDbUnitsPerMicron() != micron or partition_die.xMin() != 0 or partition_die.yMin() != 0:
    sys.exit(f"routes: {partition_path} does not share the chip's units and origin")
memories = [inst for inst in partition_block.getInsts() if inst.getMaster().isBlock()]
if not memories:
    sys.exit(f"routes: no SRAM in {partition_path}")


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


partitions, srams = [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() != partition_block.getName():
        continue
    if (master.getWidth(), master.getHeight()) != (partition_die.dx(), partition_die.dy()):
        sys.exit(f"routes: {plain(inst.getName())} is {master.getWidth()} x {master.getHeight()}, "
                 f"{partition_path} is {partition_die.dx()} x {partition_die.dy()}")
    partitions.append(box(inst.getBBox()))
    print(f"routes: partition {plain(inst.getName())} {inst.getOrient()} at "
          f"({partitions[-1][0] / micron:.2f}, {partitions[-1][1] / micron:.2f}) to "
          f"({partitions[-1][2] / micron:.2f}, {partitions[-1][3] / micron:.2f})")
    transform = inst.getTransform()
    for memory in memories:
        corners = []
        for x, y in ((memory.getBBox().xMin(), memory.getBBox().yMin()), (memory.getBBox().xMax(), memory.getBBox().yMax())):
            point = odb.Point(x, y)
            transform.apply(point)
            corners.append((point.x(), point.y()))
        srams.append((min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                      max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1])))
        print(f"routes:   SRAM {plain(memory.getName())} {memory.getMaster().getName()} {memory.getOrient()}, "
              f"({memory.getBBox().xMin() / micron:.2f}, {memory.getBBox().yMin() / micron:.2f}) to "
              f"({memory.getBBox().xMax() / micron:.2f}, {memory.getBBox().yMax() / micron:.2f}) in the partition, "
              f"({srams[-1][0] / micron:.2f}, {srams[-1][1] / micron:.2f}) to "
              f"({srams[-1][2] / micron:.2f}, {srams[-1][3] / micron:.2f}) in the chip")
if len(partitions) != channel_count:
    sys.exit(f"routes: {len(partitions)} instances of {partition_block.getName()} in the chip, not {channel_count}")
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getMaster().getName() != partition_block.getName():
        srams.append(box(inst.getBBox()))
        print(f"routes: SRAM {plain(inst.getName())} at chip level")

# Cut the core into the strips beside the partition stack and the gaps between partitions
stack_west = min(part[0] for part in partitions)
stack_east = max(part[2] for part in partitions)
rows_by_height = sorted(partitions, key=lambda part: part[1])
gaps = [(stack_west, lower[3], stack_east, upper[1]) for lower, upper in zip(rows_by_height, rows_by_height[1:])
        if upper[1] > lower[3]]
core = block.getCoreArea()
print(f"routes: core from x {core.xMin() / micron:.2f} to {core.xMax() / micron:.2f}, partition stack from x "
      f"{stack_west / micron:.2f} to {stack_east / micron:.2f}, gaps " + ", ".join(f"{(gap[3] - gap[1]) / micron:.2f}" for gap in gaps))


# Return the length of a Manhattan segment inside a rectangle
# A wire whose centre line lies on the rectangle's edge is not counted as over it.
def inside(a, b, rect):
    x_low, x_high = min(a[0], b[0]), max(a[0], b[0])
    y_low, y_high = min(a[1], b[1]), max(a[1], b[1])
    if y_low == y_high:
        if not rect[1] < y_low < rect[3]:
            return 0
        return max(0, min(x_high, rect[2]) - max(x_low, rect[0]))
    if x_low == x_high:
        if not rect[0] < x_low < rect[2]:
            return 0
        return max(0, min(y_high, rect[3]) - max(y_low, rect[1]))
    sys.exit(f"routes: segment from {a} to {b} is not Manhattan")


REGIONS = ("partition", "sram", "west", "gap", "east", "band")
everything = (-2**40, -2**40, 2**40, 2**40)


# Split a net's wire into the regions of the floorplan, per layer
def wire_regions(net):
    edges, _ = graph(net)
    found = {region: {} for region in REGIONS}
    for node, links in edges.items():
        for other, layer, step in links:
            if layer == "via" or not node < other:
                continue
            lengths = {
                "partition": sum(inside(node, other, part) for part in partitions),
                "sram": sum(inside(node, other, sram) for sram in srams),
                "west": inside(node, other, (everything[0], everything[1], stack_west, everything[3])),
                "east": inside(node, other, (stack_east, everything[1], everything[2], everything[3])),
                "gap": sum(inside(node, other, gap) for gap in gaps),
            }
            x_low, x_high = min(node[0], other[0]), max(node[0], other[0])
            if x_low == x_high and x_low in (stack_west, stack_east):
                lengths["west" if x_low == stack_west else "east"] += step
            lengths["band"] = step - lengths["partition"] - lengths["west"] - lengths["east"] - lengths["gap"]
            for region, length in lengths.items():
                if length:
                    found[region][layer] = found[region].get(layer, 0) + length / micron
    return found


def wire_layers(net):
    edges, _ = graph(net)
    layers = {}
    for node, links in edges.items():
        for other, layer, step in links:
            if layer != "via" and node < other:
                layers[layer] = layers.get(layer, 0) + step / micron
    return layers


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def add(total, layers):
    for layer, length in layers.items():
        total[layer] = total.get(layer, 0) + length


# Follow a pin back through repeaters to the cell that drives it
def trace_back(iterm):
    layers, repeaters, nets = {}, [], []
    while True:
        net = iterm.getNet()
        source = driver(net) if net is not None else None
        if source is None:
            return None, layers, repeaters, nets
        add(layers, route(net, source, iterm))
        nets.append(net)
        inst = source.getInst()
        if not is_repeater(inst):
            return source, layers, repeaters, nets
        repeaters.append(inst)
        iterm = [term for term in inst.getITerms() if term.isInputSignal()][0]


# Follow a pin forward through repeaters to every cell that it reaches
def trace_forward(iterm, layers=None, repeaters=None, nets=None):
    layers, repeaters, nets = layers or {}, repeaters or [], nets or []
    net = iterm.getNet()
    if net is None:
        return []
    nets = nets + [net]
    reached = []
    for sink in net.getITerms():
        if sink.getId() == iterm.getId() or not sink.isInputSignal() or not is_functional(sink):
            continue
        here = dict(layers)
        add(here, route(net, iterm, sink))
        inst = sink.getInst()
        if is_repeater(inst):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            reached += trace_forward(output, here, repeaters + [inst], nets)
        else:
            reached.append((sink, here, repeaters, nets))
    return reached


instances = {plain(inst.getName()): inst for inst in block.getInsts()}


def pins(pattern):
    found = []
    for name, inst in instances.items():
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and re.fullmatch(pattern, name + "/" + plain(iterm.getMTerm().getName())):
                found.append(iterm)
    return found


# Bus routes: (bus, channel, direction, pin pattern, pattern of the far end)
specs = []
for k in range(channel_count):
    part = rf"g_channel\[{k}\]\.u_channel"
    station = rf"g_channel\[{k}\]\.u_return"
    specs += [
        ("rs_address", k, "back", part + r"/(rs_addr\[\d+\]|rs_rd_en)", r"u_rs/.*"),
        ("rs_return", k, "forward", part + r"/(rs_rd_data\[\d+\]|rs_rd_erase\[\d+\]|rs_rd_valid)", station + r"/.*"),
        ("rs_select", k, "forward", station + r"/ret_.*\$.*/Q", r"u_rs/.*"),
        ("rs_ready", k, "forward", part + r"/rs_ready", r"u_rs/.*"),
        ("rs_done", k, "back", part + r"/rs_done", r"u_rs/.*"),
        ("input", k, "back", part + r"/in_.*", r"u_input/.*"),
        ("config", k, "back", part + r"/cfg_.*", r"u_control/.*"),
        ("status", k, "forward", part + r"/stat_.*", r"u_control/.*"),
        ("lock_alarm", k, "forward", part + r"/stat_(lock|alarm)", r"u_output/.*"),
    ]
specs.append(("byte_bus", "-", "back", r"u_output/g_entry\[\d+\]\.entry_word.*/D", r"u_rs/.*"))

rows = []
for bus, channel, direction, pattern, far in specs:
    starts = pins(pattern)
    longest, longest_layers, total, repeaters, ends, bits = 0.0, {}, {}, {}, set(), 0
    seen_nets = set()
    regions = {region: {} for region in REGIONS}
    for iterm in starts:
        if direction == "back":
            source, layers, chain, nets = trace_back(iterm)
            found = [] if source is None or not re.fullmatch(far, term_name(source)) else [(source, layers, chain, nets)]
        else:
            found = [hit for hit in trace_forward(iterm) if re.fullmatch(far, term_name(hit[0]))]
        if not found:
            continue
        bits += 1
        for end, layers, chain, nets in found:
            ends.add(plain(end.getInst().getName()))
            length = sum(layers.values())
            if length > longest:
                longest, longest_layers = length, layers
            for inst in chain:
                repeaters[plain(inst.getName())] = inst
            for net in nets:
                if net.getId() not in seen_nets:
                    seen_nets.add(net.getId())
                    add(total, wire_layers(net))
                    for region, layers in wire_regions(net).items():
                        add(regions[region], layers)
    inserted = [inst for inst in repeaters.values() if is_inserted(inst)]
    hold = [inst for inst in inserted if "dlygate" in inst.getMaster().getName()]
    layer_text = ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(total.items()))
    longest_text = ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(longest_layers.items()))
    region_cells = []
    for region in REGIONS:
        region_cells += [f"{sum(regions[region].values()):.1f}",
                         ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(regions[region].items()))]
    rows.append([bus, str(channel), str(len(starts)), str(bits), f"{longest:.1f}", longest_text,
                 f"{sum(total.values()):.1f}", layer_text, str(len(seen_nets)), str(len(repeaters)),
                 str(len(inserted)), str(len(hold)), str(len(ends))] + region_cells)
    print(f"routes: {bus} channel {channel}: {bits} of {len(starts)} pins traced, longest {longest:.1f} um, "
          f"wire {sum(total.values()):.1f} um ({layer_text}), {len(inserted)} inserted repeaters ({len(hold)} hold)")
    print(f"routes: {bus} channel {channel}: " + ", ".join(
        f"{region} {sum(regions[region].values()):.1f}" for region in REGIONS) + " um")

# Measure each channel's read port from the decoder's input registers and each input station from the
# rest of the input unit, centre to centre and Manhattan, for the summary to name the farthest
def centre(iterms):
    points = [((term.getBBox().xMin() + term.getBBox().xMax()) / 2, (term.getBBox().yMin() + term.getBBox().yMax()) / 2)
              for term in iterms]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return "-" if a is None or b is None else f"{(abs(a[0] - b[0]) + abs(a[1] - b[1])) / micron:.1f}"


decoder = centre(pins(r"u_rs/in_(data\[\d+\]|erase|valid\[\d+\])\$.*/D"))
stations = {}
for k in range(channel_count):
    for iterm in pins(rf"g_channel\[{k}\]\.u_channel/in_.*"):
        source = trace_back(iterm)[0]
        if source is not None:
            stations.setdefault(k, set()).add(plain(source.getInst().getName()))
all_stations = set().union(*stations.values()) if stations else set()
capture = centre([term for name, inst in instances.items() if name.startswith("u_input/") and name not in all_stations
                  and re.match(r"sg13g2_s?df", inst.getMaster().getName()) for term in inst.getITerms()
                  if term.getMTerm().getName() == "CLK"])
with open(out_path.replace("routes.tsv", "distances.tsv"), "w") as out:
    out.write("channel\tread_port_um\tinput_station_um\tstations\n")
    for k in range(channel_count):
        station_pins = [term for name in sorted(stations.get(k, ())) for term in instances[name].getITerms()
                        if term.getMTerm().getName() == "CLK"]
        read_port = centre(pins(rf"g_channel\[{k}\]\.u_channel/rs_.*"))
        out.write(f"{k}\t{distance(read_port, decoder)}\t{distance(centre(station_pins), capture)}\t"
                  f"{len(stations.get(k, ()))}\n")

with open(out_path, "w") as out:
    out.write("bus\tchannel\tpins\ttraced\tlongest_um\tlongest_layers\twire_um\twire_layers\tnets\trepeaters\tinserted\thold\tends\t"
              + "\t".join(f"{region}_um\t{region}_layers" for region in REGIONS) + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")
print(f"routes: wrote {out_path}")
