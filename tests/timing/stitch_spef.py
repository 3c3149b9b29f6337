#!/usr/bin/env python3
# Flat parasitics of the chip and its partitions
"""Usage: stitch_spef.py OUT CHIP_SPEF LIBERTY [INSTANCE=PARTITION_SPEF ...]"""

import re
import sys

DIODE = "sg13g2_antennanp"
PORT_INDEX = 999999
STRIDE = 1000000
DIODE_INDEX = 500000000
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "S": 1.0, "NS": 1e-9, "PS": 1e-12}


def fail(message):
    print(f"stitch: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.units = {}
        self.divider = None
        self.delimiter = None
        self.read()

    def read(self):
        section = "header"
        net = None
        part = None
        try:
            handle = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        with handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.strip():
                    continue
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    words = line.split()
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                    continue
                if line.startswith("*R_NET") or line.startswith("*D_PNET") or line.startswith("*R_PNET"):
                    fail(f"{self.path}: {line.split()[0]} is not read")
                if section == "header":
                    self.header.append(line)
                    words = line.split()
                    if words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                        self.units[words[0]] = float(words[1]) * UNITS[words[2].upper()]
                    elif words[0] == "*DIVIDER":
                        self.divider = words[1]
                    elif words[0] == "*DELIMITER":
                        self.delimiter = words[1]
                elif section == "names":
                    index, name = line.split(None, 1)
                    self.names[index] = name
                elif section == "ports":
                    self.ports.append(line)
                elif section == "net":
                    if line in ("*CONN", "*CAP", "*RES"):
                        part = line[1:].lower()
                    elif line == "*END":
                        section = "between"
                    else:
                        net[part].append(line.split())
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if key not in self.units:
                fail(f"{self.path}: no {key}")
        if self.delimiter != ":":
            fail(f"{self.path}: delimiter {self.delimiter} is not read")
        print(f"stitch: read {self.path}: {len(self.nets)} nets, {len(self.names)} names")

    def name(self, reference):
        return self.names.get(reference, reference)

    def split(self, node):
        """(object, pin or index) of a node; object is a name-map reference or a name."""
        if ":" in node:
            head, tail = node.rsplit(":", 1)
            return head, tail
        return node, None


def local(name):
    """A name below its parent, in which a slash is part of the name and not the divider."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def diode_capacitance(liberty):
    try:
        text = open(liberty).read()
    except OSError as error:
        fail(f"cannot read {liberty}: {error}")
    found = re.search(r"cell\s*\(\s*\"?" + DIODE + r"\"?\s*\)(.*?)\n  cell\s*\(", text, re.S)
    if not found:
        fail(f"{liberty}: no cell {DIODE}")
    pin = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{.*?\bcapacitance\s*:\s*([0-9.eE+-]+)", found.group(1), re.S)
    if not pin:
        fail(f"{liberty}: no input capacitance of {DIODE}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    scale = float(unit.group(1)) * UNITS[unit.group(2).upper()] if unit else 1e-12
    return float(pin.group(1)) * scale


def main(argv):
    if len(argv) < 4:
        fail(__doc__.strip().splitlines()[-1])
    out_path, chip_path, liberty = argv[1:4]
    partitions = []
    for argument in argv[4:]:
        instance, path = argument.split("=", 1)
        partitions.append((instance, path))

    # Read both levels
    chip = Spef(chip_path)
    diode_farads = diode_capacitance(liberty)
    print(f"stitch: {DIODE} input capacitance {diode_farads * 1e15:.4f} fF from {liberty}")
    blocks = {}
    for instance, path in partitions:
        if path not in blocks:
            blocks[path] = Spef(path)
    unit_c = chip.units["*C_UNIT"]
    unit_r = chip.units["*R_UNIT"]
    diode_units = diode_farads / unit_c

    # Find each partition instance in the chip's name map
    instance_reference = {}
    for reference, name in chip.names.items():
        instance_reference.setdefault(unescape(name), reference)
    prefix = {}
    for instance, _ in partitions:
        if instance not in instance_reference:
            fail(f"{chip_path}: no instance {instance}")
        prefix[instance] = chip.names[instance_reference[instance]]
    by_reference = {instance_reference[instance]: instance for instance, _ in partitions}

    # Number the partition names after the chip's
    top_index = max(int(reference[1:]) for reference in chip.names) if chip.names else 0
    base = {}
    for instance, path in partitions:
        base[instance] = top_index
        top_index += max(int(reference[1:]) for reference in blocks[path].names) + 1

    # Find the chip net at every partition pin: {(instance, pin): (chip net, offset)}
    # The chip's segment and the partition's segment of a net that crosses a pin become one net, joined at
    # a node that replaces the pin. Each segment's nodes are numbered from its own offset.
    pin_net = {}
    merged = {}
    for net in chip.nets:
        for words in net["conn"]:
            if words[0] != "*I":
                continue
            head, pin = chip.split(words[1])
            if head in by_reference:
                instance = by_reference[head]
                offset = STRIDE * (len(merged.setdefault(net["name"], [])) + 1)
                merged[net["name"]].append((instance, pin, offset))
                pin_net[(instance, pin)] = (net["name"], offset)

    # Find every diode pin: {node as written: (net, index)}
    # The final netlists leave out the antenna diodes that the extraction still names, so each diode pin
    # becomes a node of its net that carries the diode's input capacitance from the corner's Liberty.
    diodes = {}
    diode_count = {"chip": 0}

    def find_diodes(nets, rename_net, rename_node, label):
        for net in nets:
            for words in net["conn"]:
                if words[0] == "*I" and DIODE in words:
                    node = rename_node(words[1])
                    owner = rename_net(net["name"])
                    diodes[node] = (owner, DIODE_INDEX + len(diodes))
                    diode_count[label] = diode_count.get(label, 0) + 1

    find_diodes(chip.nets, lambda name: name, lambda node: node, "chip")

    # Rename the partition nodes and nets into the flat chip
    def block_namer(instance, block):
        offset_of = {}
        for net in block.nets:
            for words in net["conn"]:
                if words[0] == "*P":
                    if (instance, words[1]) in pin_net:
                        offset_of[net["name"]] = pin_net[(instance, words[1])]
        port_of = {}
        for net in block.nets:
            for words in net["conn"]:
                if words[0] == "*P":
                    port_of[words[1]] = net["name"]

        def reference(name):
            if name.startswith("*"):
                return f"*{base[instance] + int(name[1:])}"
            return f"{prefix[instance]}/{local(name)}"

        def rename_net(name):
            if name in offset_of:
                return offset_of[name][0]
            return reference(name)

        def rename_node(node):
            if node in port_of:
                owner = port_of[node]
                if owner in offset_of:
                    return f"{offset_of[owner][0]}:{offset_of[owner][1] + PORT_INDEX}"
                return f"{reference(owner)}:{PORT_INDEX}"
            head, tail = block.split(node)
            if tail is None:
                return reference(head)
            if head in offset_of:
                return f"{offset_of[head][0]}:{offset_of[head][1] + int(tail)}"
            return f"{reference(head)}:{tail}"

        return rename_net, rename_node, offset_of

    namers = {}
    for instance, path in partitions:
        namers[instance] = block_namer(instance, blocks[path])
        find_diodes(blocks[path].nets, namers[instance][0], namers[instance][1], instance)
    for label, count in diode_count.items():
        print(f"stitch: {count} diode pins in {label}")

    # Rename the chip's partition pin nodes
    def chip_node(node):
        head, pin = chip.split(node)
        if head in by_reference and pin is not None:
            key = (by_reference[head], pin)
            if key in pin_net:
                name, offset = pin_net[key]
                return f"{name}:{offset + PORT_INDEX}"
        return node

    def node_text(node):
        return diodes_node(node) if node in diodes else node

    def diodes_node(node):
        owner, index = diodes[node]
        return f"{owner}:{index}"

    # Build each flat net from its pieces
    # The partition pins and the diode pins leave the connections, because they are now nodes of their net.
    def piece(net, rename_node, scale_c, scale_r, top):
        conn, ground, coupled, res = [], {}, [], []
        for words in net["conn"]:
            if words[0] == "*P" and not top or DIODE in words:
                continue
            if top and words[0] == "*I" and chip.split(words[1])[0] in by_reference:
                continue
            conn.append(" ".join([words[0], rename_node(words[1])] + words[2:]))
        for words in net["cap"]:
            if len(words) == 3:
                node = node_text(rename_node(words[1]))
                ground[node] = ground.get(node, 0.0) + float(words[2]) * scale_c
            else:
                coupled.append((node_text(rename_node(words[1])), node_text(rename_node(words[2])), float(words[3]) * scale_c))
        for words in net["res"]:
            res.append((node_text(rename_node(words[1])), node_text(rename_node(words[2])), float(words[3]) * scale_r))
        return conn, ground, coupled, res

    pieces = {}
    order = []
    chip_nets = {net["name"]: net for net in chip.nets}
    for net in chip.nets:
        order.append(net["name"])
        pieces[net["name"]] = [piece(net, chip_node, 1.0, 1.0, True)]
    stitched = 0
    for instance, path in partitions:
        block = blocks[path]
        rename_net, rename_node, offset_of = namers[instance]
        scale_c = block.units["*C_UNIT"] / unit_c
        scale_r = block.units["*R_UNIT"] / unit_r
        for net in block.nets:
            name = rename_net(net["name"])
            if name in chip_nets:
                stitched += 1
            elif name not in pieces:
                order.append(name)
                pieces[name] = []
            pieces[name].append(piece(net, rename_node, scale_c, scale_r, False))
    missing = [f"{instance}:{pin}" for instance, path in partitions for pin in
               {words[1] for net in blocks[path].nets for words in net["conn"] if words[0] == "*P"}
               if (instance, pin) not in pin_net]
    print(f"stitch: {stitched} partition nets joined to chip nets, {len(missing)} partition pins without a chip net")

    diode_owners = {}
    for node, (owner, _) in diodes.items():
        diode_owners.setdefault(owner, []).append(node)
    unplaced = [owner for owner in diode_owners if owner not in pieces]
    if unplaced:
        fail(f"diodes on nets that no SPEF holds: {unplaced[:3]}")

    # Write the flat SPEF
    with open(out_path, "w") as out:
        out.write(f"// Generated by tests/timing/stitch_spef.py from {chip_path} and "
                  + ", ".join(f"{path} at {instance}" for instance, path in partitions) + "\n")
        for line in chip.header:
            out.write(("*DIVIDER /" if line.startswith("*DIVIDER") else line) + "\n")
        out.write("\n*NAME_MAP\n")
        for reference, name in chip.names.items():
            out.write(f"{reference} {local(name)}\n")
        for instance, path in partitions:
            for reference, name in blocks[path].names.items():
                out.write(f"*{base[instance] + int(reference[1:])} {prefix[instance]}/{local(name)}\n")
        out.write("\n*PORTS\n")
        for line in chip.ports:
            out.write(line + "\n")
        for name in order:
            conn, ground, coupled, res = [], {}, [], []
            for part_conn, part_ground, part_coupled, part_res in pieces[name]:
                conn += part_conn
                for node, value in part_ground.items():
                    ground[node] = ground.get(node, 0.0) + value
                coupled += part_coupled
                res += part_res
            for node in diode_owners.get(name, []):
                text = diodes_node(node)
                ground[text] = ground.get(text, 0.0) + diode_units
            total = sum(ground.values()) + sum(value for _, _, value in coupled)
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for line in conn:
                out.write(line + "\n")
            out.write("*CAP\n")
            count = 0
            for node, value in ground.items():
                count += 1
                out.write(f"{count} {node} {value:.6g}\n")
            for first, second, value in coupled:
                count += 1
                out.write(f"{count} {first} {second} {value:.6g}\n")
            out.write("*RES\n")
            for count, (first, second, value) in enumerate(res, 1):
                out.write(f"{count} {first} {second} {value:.6g}\n")
            out.write("*END\n")
    print(f"stitch: wrote {out_path}: {len(order)} nets")


if __name__ == "__main__":
    main(sys.argv)
