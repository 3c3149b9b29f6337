# Bus routes of the routed chip
# Usage: openroad -python -exit routes.py ODB CHANNELS OUT_TSV

import heapq
import re
import sys

import odb

odb_path, channel_count, out_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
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
    inserted = [inst for inst in repeaters.values() if is_inserted(inst)]
    hold = [inst for inst in inserted if "dlygate" in inst.getMaster().getName()]
    layer_text = ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(total.items()))
    longest_text = ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(longest_layers.items()))
    rows.append([bus, str(channel), str(len(starts)), str(bits), f"{longest:.1f}", longest_text,
                 f"{sum(total.values()):.1f}", layer_text, str(len(seen_nets)), str(len(repeaters)),
                 str(len(inserted)), str(len(hold)), str(len(ends))])
    print(f"routes: {bus} channel {channel}: {bits} of {len(starts)} pins traced, longest {longest:.1f} um, "
          f"wire {sum(total.values()):.1f} um ({layer_text}), {len(inserted)} inserted repeaters ({len(hold)} hold)")

with open(out_path, "w") as out:
    out.write("bus\tchannel\tpins\ttraced\tlongest_um\tlongest_layers\twire_um\twire_layers\tnets\trepeaters\tinserted\thold\tends\n")
    for row in rows:
        out.write("\t".join(row) + "\n")
print(f"routes: wrote {out_path}")
