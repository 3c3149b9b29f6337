# Bus figures and the verdict on the RS read

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--channels", type=int, required=True)
parser.add_argument("--chip", required=True)
parser.add_argument("--chip-signoff", required=True)
parser.add_argument("--channel", required=True)
parser.add_argument("--channel-signoff", required=True)
parser.add_argument("--farthest", action="store_true", help="name the farthest read port and input station")
args = parser.parse_args()
corners = args.corners.split()
channels = list(range(args.channels))
problems = []

READ_STEPS = [
    (1, "rs_address", "chip", "address register to the partition's address input register"),
    (2, "rs_latch", "channel", "address input register to the codeword buffer's latch"),
    (3, "rs_read", "channel", "buffer read to the read-data register"),
    (4, "rs_return", "chip", "read-data register to the return station"),
    (5, "rs_select", "chip", "return station to the decoder's input register"),
]
OTHER_STEPS = [
    ("rs_ready", "frame ready, partition to decoder"),
    ("rs_done", "frame done, decoder to partition"),
    ("input", "input distribution, station to partition"),
    ("config", "configuration, control to partition"),
    ("status", "status, partition to control"),
    ("lock_alarm", "output collection, lock and alarm to the output stage"),
]
SHARED_STEPS = [
    ("byte_bus", "output collection, decoder to output FIFO"),
    ("output_pins", "output collection, port registers to the pins"),
]


# Read the worst path of one report, or note why it is missing
def worst(level, corner, name, channel, side):
    path = os.path.join(args.out, f"{level}_{corner}", f"{name}.{channel}.{side}.json")
    if not os.path.isfile(path):
        problems.append(f"missing report {path}")
        return None
    text = open(path).read()
    try:
        checks = json.loads(text[text.index("{"):])["checks"]
    except (ValueError, KeyError) as error:
        problems.append(f"cannot read {path}: {error}")
        return None
    if not checks:
        problems.append(f"no path in {path}")
        return None
    check = checks[0]
    clock = check.get("source_clock_path") or [{"arrival": 0.0}]
    target = check.get("target_clock_path") or [{"arrival": float("nan")}]
    first = check["source_path"][0]["arrival"] if check.get("source_path") else float("nan")
    return {
        "slack": check["slack"] * 1e9,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch": clock[-1]["arrival"] * 1e9,
        "capture": target[-1]["arrival"] * 1e9,
        "first": first * 1e9,
    }


def read_structure(level, corner):
    path = os.path.join(args.out, f"{level}_{corner}", "structure.tsv")
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return []
    return [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]


def text(value):
    return "-" if value is None else f"{value:+.3f}"


rows = []
lines = []


def say(line=""):
    print(line)
    lines.append(line)


# Time the read, step by step and channel by channel
misses = []
inside = {}
for corner in corners:
    latch = {side: worst("channel", corner, "rs_latch", "-", side) for side in ("max", "min")}
    read = {side: worst("channel", corner, "rs_read", "-", side) for side in ("max", "min")}
    if None in latch.values() or None in read.values():
        continue
    inside[corner] = {
        "address": (latch["min"]["launch"], latch["max"]["launch"]),
        "data": (read["max"]["capture"], read["min"]["capture"]),
    }
    say(f"RS read at {corner}: slack and clock insertion (launch, capture) of the worst setup and hold paths in ns")
    say(f"  inside the partition, from its clk pin: address input register {inside[corner]['address'][0]:.3f} "
        f"to {inside[corner]['address'][1]:.3f}, read-data register {inside[corner]['data'][0]:.3f} "
        f"to {inside[corner]['data'][1]:.3f} (channel gate included)")
    say(f"  {'step':<5}{'ch':<4}{'setup':>9}{'launch':>9}{'capture':>9}{'hold':>9}{'launch':>9}{'capture':>9}"
        f"  worst setup path; worst hold path")
    for number, name, level, meaning in READ_STEPS:
        for k in channels:
            key = "-" if level == "channel" else str(k)
            setup = worst(level, corner, name, key, "max")
            hold = worst(level, corner, name, key, "min")
            if setup is None or hold is None:
                misses.append(f"step {number} channel {k} at {corner}: no timing")
                continue
            launch, capture = setup["launch"], setup["capture"]
            early, late = hold["launch"], hold["capture"]
            if name == "rs_address":
                capture += inside[corner]["address"][0]
                late += inside[corner]["address"][1]
            if name == "rs_return":
                launch += inside[corner]["data"][1]
                early += inside[corner]["data"][0]
            for check, kind in ((setup, "setup"), (hold, "hold")):
                if check["slack"] < 0:
                    misses.append(f"step {number} channel {k} {kind} {check['slack']:+.3f} ns at {corner} "
                                  f"({check['start']} -> {check['end']})")
            rows.append([corner, "rs_read", str(number), str(k), f"{setup['slack']:.4f}", f"{hold['slack']:.4f}",
                         f"{launch:.4f}", f"{capture:.4f}", setup["start"], setup["end"], hold["start"], hold["end"],
                         f"{early:.4f}", f"{late:.4f}"])
            say(f"  {number:<5}{k:<4}{setup['slack']:>9.3f}{launch:>9.3f}{capture:>9.3f}"
                f"{hold['slack']:>9.3f}{early:>9.3f}{late:>9.3f}  "
                f"{setup['start']} -> {setup['end']}; {hold['start']} -> {hold['end']}")
    say()

# Count the read's register edges for every channel
say("RS read, register edges from the address register to the decoder's input register")
first = corners[0]
inner = [row for row in read_structure("channel", first) if row[0] == "channel" and row[1] == "rs_read"]
inner_level = int(inner[0][3]) if inner else -1
if inner:
    say(f"  inside the partition: {inner_level} register stage(s): {inner[0][4]}")
else:
    problems.append("no stage count inside the partition")
latency = {}
for corner in corners:
    structure = read_structure("chip", corner)
    for k in channels:
        address = [row for row in structure if row[:3] == ["chip", "rs_address", str(k)]]
        back = [row for row in structure if row[:3] == ["chip", "rs_return", str(k)]]
        if not address or not back or not inner:
            problems.append(f"no stage count for channel {k} at {corner}")
            continue
        to_pins, from_pins = int(address[0][3]), int(back[0][3])
        if to_pins < 0 or from_pins < 0 or inner_level < 0:
            misses.append(f"channel {k}: the read path does not reach the decoder's input register")
            continue
        edges = to_pins + inner_level + from_pins + 1
        stations = back[0][4].split(" | ")[1:] if from_pins > 0 else []
        own = all(f"g_channel[{k}].u_return/" in stage for stage in stations)
        latency.setdefault(k, set()).add(edges)
        if corner == first:
            say(f"  channel {k}: {to_pins} between address register and pins, {inner_level} inside, "
                f"{from_pins} between pins and decoder input ({' | '.join(stations) or 'none'}), "
                f"{edges} edges")
        if edges != 5:
            misses.append(f"channel {k}: the read takes {edges} register edges, not 5, at {corner}")
        if not own:
            misses.append(f"channel {k}: the stage after the pins is not its own return station")
say()

# Time the other buses
say("Other buses: worst setup and hold slack in ns per channel")
say(f"  {'bus':<12}{'corner':<17}" + "".join(f"{'ch' + str(k) + ' setup':>11}{'hold':>8}" for k in channels))
other_misses = []
for name, meaning in OTHER_STEPS:
    for corner in corners:
        cells = []
        for k in channels:
            setup = worst("chip", corner, name, str(k), "max")
            hold = worst("chip", corner, name, str(k), "min")
            cells.append(f"{text(setup and setup['slack']):>11}{text(hold and hold['slack']):>8}")
            if setup and hold:
                rows.append([corner, name, "-", str(k), f"{setup['slack']:.4f}", f"{hold['slack']:.4f}",
                             f"{setup['launch']:.4f}", f"{setup['capture']:.4f}", setup["start"], setup["end"],
                             hold["start"], hold["end"], f"{hold['launch']:.4f}", f"{hold['capture']:.4f}"])
                for check, kind in ((setup, "setup"), (hold, "hold")):
                    if check["slack"] < 0:
                        other_misses.append(f"{name} channel {k} {kind} {check['slack']:+.3f} ns at {corner} "
                                            f"({check['start']} -> {check['end']})")
        say(f"  {name:<12}{corner:<17}" + "".join(cells))
for name, meaning in SHARED_STEPS:
    for corner in corners:
        setup = worst("chip", corner, name, "-", "max")
        hold = worst("chip", corner, name, "-", "min")
        if setup and hold:
            rows.append([corner, name, "-", "-", f"{setup['slack']:.4f}", f"{hold['slack']:.4f}",
                         f"{setup['launch']:.4f}", f"{setup['capture']:.4f}", setup["start"], setup["end"],
                         hold["start"], hold["end"], f"{hold['launch']:.4f}", f"{hold['capture']:.4f}"])
            say(f"  {name:<12}{corner:<17}{text(setup['slack']):>11}{text(hold['slack']):>8}  (shared)")
say()

# Name the farthest read port and input station, with the timing of their steps
if args.farthest:
    say("Farthest read port and input station: Manhattan distance centre to centre (um)")
    distances_path = os.path.join(args.out, "distances.tsv")
    distances = {}
    if os.path.isfile(distances_path):
        for line in list(open(distances_path))[1:]:
            channel, read_port, station, count = line.rstrip("\n").split("\t")
            distances[int(channel)] = (read_port, station, count)
    for k in channels:
        if k not in distances or "-" in distances[k][:2]:
            problems.append(f"no distance of channel {k}'s read port or input station in {distances_path}")
            continue
        read_port, station, count = distances[k]
        feeds = []
        for corner in corners:
            setup = worst("chip", corner, "input_feed", str(k), "max")
            hold = worst("chip", corner, "input_feed", str(k), "min")
            feeds.append(f"{text(setup and setup['slack'])}/{text(hold and hold['slack'])}")
            for check, kind in ((setup, "setup"), (hold, "hold")):
                if check and check["slack"] < 0:
                    other_misses.append(f"input_feed channel {k} {kind} {check['slack']:+.3f} ns at {corner}")
        say(f"  channel {k}: read port {float(read_port):7.1f} from the decoder's input registers, input station "
            f"({count} registers) {float(station):7.1f} from the rest of the input unit, feed setup/hold "
            + ", ".join(feeds))
    if len(distances) == len(channels) and all("-" not in value[:2] for value in distances.values()):
        port = max(channels, key=lambda k: float(distances[k][0]))
        station = max(channels, key=lambda k: float(distances[k][1]))
        steps = []
        for number, name, level, meaning in READ_STEPS:
            key = "-" if level == "channel" else str(port)
            slack = [worst(level, corner, name, key, side) for corner in corners for side in ("max", "min")]
            steps.append(f"{number} {min(item['slack'] for item in slack[0::2] if item):+.3f}/"
                         f"{min(item['slack'] for item in slack[1::2] if item):+.3f}" if all(slack) else f"{number} -")
        say(f"  farthest read port: channel {port}, {float(distances[port][0]):.1f} um, worst setup/hold per step "
            f"over the corners: " + ", ".join(steps))
        say(f"  farthest input station: channel {station}, {float(distances[station][1]):.1f} um from the rest of the "
            f"input unit")
    say()

# Name the registers at each end of the other buses
say("Registers at the partition pins (chip side at the first corner, partition side)")
for row in read_structure("chip", first):
    if row[0] in ("chip_drivers", "chip_loads") and row[2] == "0":
        say(f"  chip {row[1]:<10} {row[0][5:]:<8} {row[4]}")
for row in read_structure("channel", first):
    if row[0] in ("channel_drivers", "channel_loads"):
        say(f"  partition {row[1]:<10} {row[0][8:]:<8} {row[4]}")
        if row[3] != "0":
            other_misses.append(f"partition pins of {row[1]}: {row[3]} not registered inside")
say()

# Report the routes
routes_path = os.path.join(args.out, "routes.tsv")
routes = []
if os.path.isfile(routes_path):
    routes = [line.rstrip("\n").split("\t") for line in open(routes_path)][1:]
else:
    problems.append(f"missing {routes_path}")
say("Routes: longest pin-to-cell route and wire of the bus's nets (um), inserted repeaters")
REGIONS = ("partition", "sram", "west", "gap", "east", "band")
regions = []
for route in routes:
    if len(route) != 13 + 2 * len(REGIONS):
        problems.append(f"{routes_path}: {len(route)} columns in the row of {route[0]}, no region figures")
        continue
    bus, channel, pins, traced, longest, longest_layers, wire, wire_layers, nets, repeaters, inserted, hold, ends = route[:13]
    if traced == "0":
        problems.append(f"route of {bus} channel {channel} not traced")
    layers = {}
    for item in wire_layers.split(","):
        if item:
            layer, length = item.split(":")
            layers[layer] = float(length)
    upper = layers.get("Metal5", 0) + layers.get("TopMetal1", 0)
    share = 100 * upper / float(wire) if float(wire) else 0.0
    say(f"  {bus:<11}{channel:<3}{traced:>3} of {pins:<4}longest {float(longest):7.1f}  wire {float(wire):8.1f}  "
        f"Metal5+TopMetal1 {share:4.1f}%  repeaters {inserted} ({hold} hold)  [{wire_layers}]")
    cells = route[13:]
    regions.append((bus, channel, float(wire), {region: (float(cells[2 * index]), cells[2 * index + 1])
                                                for index, region in enumerate(REGIONS)}))
say()

# Report where the wire lies: beside the partition stack, between partitions, over partitions and SRAMs
say("Routes by region (um): west and east of the partition stack, in the gaps between partitions, north or south "
    "of the stack, over a partition and over an SRAM, with the layers there")
for bus, channel, wire, found in regions:
    over = "  ".join(f"{region} {found[region][0]:.1f} [{found[region][1] or '-'}]" for region in ("partition", "sram"))
    say(f"  {bus:<11}{channel:<3}wire {wire:8.1f}  west {found['west'][0]:8.1f}  east {found['east'][0]:8.1f}  "
        f"gap {found['gap'][0]:6.1f}  band {found['band'][0]:6.1f}  {over}")
    if found["band"][0] < -0.5 or found["sram"][0] > found["partition"][0] + 0.5:
        problems.append(f"regions of {bus} channel {channel} overlap")
for region, meaning in (("partition", "over partitions"), ("sram", "over SRAMs")):
    total = sum(found[region][0] for _, _, _, found in regions)
    say(f"  every bus {meaning}: {total:.1f} um of {sum(wire for _, _, wire, _ in regions):.1f} um")
say()

# Write the region table for the bus plan
NAMES = {
    "rs_address": "RS address", "rs_return": "Read data to station", "rs_select": "Station to decoder",
    "rs_ready": "Frame ready", "rs_done": "Frame done", "input": "Input distribution",
    "config": "Configuration", "status": "Status", "lock_alarm": "Lock and alarm", "byte_bus": "Output byte bus",
}
SHORT = {"Metal1": "M1", "Metal2": "M2", "Metal3": "M3", "Metal4": "M4", "Metal5": "M5", "TopMetal1": "TM1"}


def region_cell(length, layers):
    if length < 0.05:
        return "0"
    parts = [item.split(":") for item in layers.split(",") if item]
    return f"{length:,.1f} (" + ", ".join(f"{SHORT.get(layer, layer)} {float(value):,.1f}" for layer, value in parts) + ")"


table = [".. list-table:: Bus wire by region, in um", "   :header-rows: 1", "   :widths: 20 8 11 11 11 13 13 13", "",
         "   * - Bus", "     - Channel", "     - Wire", "     - West of the stack", "     - East of the stack",
         "     - Beside partitions", "     - Over partitions", "     - Over SRAMs"]
for bus, channel, wire, found in sorted(regions, key=lambda row: (list(NAMES).index(row[0]) if row[0] in NAMES else len(NAMES), row[1])):
    beside_length = found["gap"][0] + found["band"][0]
    beside_layers = {}
    for region in ("gap", "band"):
        for item in found[region][1].split(","):
            if item:
                layer, value = item.split(":")
                beside_layers[layer] = beside_layers.get(layer, 0) + float(value)
    beside = ",".join(f"{layer}:{value:.1f}" for layer, value in sorted(beside_layers.items()))
    table += [f"   * - {NAMES.get(bus, bus)}", f"     - {'shared' if channel == '-' else channel}", f"     - {wire:,.0f}",
              f"     - {found['west'][0]:,.0f}", f"     - {found['east'][0]:,.0f}",
              f"     - {region_cell(beside_length, beside)}",
              f"     - {region_cell(*found['partition'])}", f"     - {region_cell(*found['sram'])}"]
with open(os.path.join(args.out, "crossings.rst"), "w") as handle:
    handle.write("\n".join(table) + "\n")
say(f"Region table written to {os.path.join(args.out, 'crossings.rst')}")
say()

# Record the inputs that the figures came from
digest = hashlib.sha256(open(os.path.join(args.chip, "6_final.odb"), "rb").read()).hexdigest()[:16]
channel_digest = hashlib.sha256(open(os.path.join(args.channel, "6_final.odb"), "rb").read()).hexdigest()[:16]
say(f"Inputs: chip {args.chip}/6_final.odb (sha256 {digest}...), parasitics {args.chip_signoff}/parasitics, "
    f"partition {args.channel}/6_final.odb (sha256 {channel_digest}...), parasitics {args.channel_signoff}/parasitics")

with open(os.path.join(args.out, "summary.tsv"), "w") as handle:
    handle.write("corner\tbus\tstep\tchannel\tsetup_ns\thold_ns\tsetup_launch_ns\tsetup_capture_ns\t"
                 "setup_start\tsetup_end\thold_start\thold_end\thold_launch_ns\thold_capture_ns\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
with open(os.path.join(args.out, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Judge the read: every step of every channel met at every corner, and exactly five edges
for miss in other_misses:
    print(f"buses: outside the read, {miss}")
for problem in problems:
    print(f"buses: {problem}")
for miss in misses:
    print(f"buses: {miss}")
if problems or misses:
    print("buses: FAIL")
    sys.exit(1)
print(f"buses: the read takes 5 register edges on every channel and meets setup and hold at {', '.join(corners)}")
print("buses: PASS")
