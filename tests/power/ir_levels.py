#!/usr/bin/env python3
"""Static IR drop over the levels, current density and utilization on the routed design"""

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys

NETS = ("VDD", "VSS")
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
BUCKET_UM = 10.0
VIA_REACH_UM = 10.0
TOLERANCE_UM = 0.0015


class CheckError(Exception):
    pass


def say(text):
    print(f"ir_levels: {text}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Technology LEF limits

def read_lef_limits(path):
    """Return each layer's type, DC average current density and minimum width, in the LEF's default units."""
    text = open(need_file(path)).read()
    units = re.search(r"^UNITS\b(.*?)^END UNITS", text, re.S | re.M)
    if units and re.search(r"\bCURRENT\b", units.group(1)):
        raise CheckError("the LEF sets its own current unit, which this check does not read")
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        entry = {"type": kind.group(1) if kind else None, "limit": None, "width": None}
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            entry["width"] = float(width.group(1))
        density = re.search(r"^\s*DCCURRENTDENSITY\s+(\w+)\s+([^;#]*);", body, re.M)
        if density:
            if density.group(1) != "AVERAGE":
                raise CheckError(f"{name}: DCCURRENTDENSITY {density.group(1)} is not read by this check")
            value = density.group(2).split()
            if len(value) != 1:
                raise CheckError(f"{name}: a DCCURRENTDENSITY table is not read by this check")
            entry["limit"] = float(value[0])
        layers[name] = entry
    return layers


# Database shapes and contents

class Index:
    """Boxes in buckets of the layout grid."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.items = []

    def add(self, box, item):
        number = len(self.items)
        self.items.append((box, item))
        for ix in range(int(math.floor(box[0] / BUCKET_UM)), int(math.floor(box[2] / BUCKET_UM)) + 1):
            for iy in range(int(math.floor(box[1] / BUCKET_UM)), int(math.floor(box[3] / BUCKET_UM)) + 1):
                self.buckets[(ix, iy)].append(number)

    def near(self, x, y, reach=0.0):
        seen = set()
        for ix in range(int(math.floor((x - reach) / BUCKET_UM)), int(math.floor((x + reach) / BUCKET_UM)) + 1):
            for iy in range(int(math.floor((y - reach) / BUCKET_UM)), int(math.floor((y + reach) / BUCKET_UM)) + 1):
                for number in self.buckets.get((ix, iy), ()):
                    if number not in seen:
                        seen.add(number)
                        yield self.items[number]


def inside(box, x, y, tolerance=TOLERANCE_UM):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def read_shapes(path):
    """Return per net the wire and via indexes, the instance outlines and macros, and the contents line."""
    nets = {net: {"wires": collections.defaultdict(Index), "vias": collections.defaultdict(Index),
                  "instances": Index(), "macros": {}} for net in NETS}
    contents = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "contents":
                    contents = parse_contents(fields)
                    continue
                box = tuple(float(value) for value in fields[2:6])
                net, _, owner = fields[6].partition(":")
                if net not in nets:
                    continue
                level = nets[net]
                if fields[0] == "wire":
                    level["wires"][fields[1]].add(box, owner)
                elif fields[0] == "via":
                    level["vias"][fields[1]].add(box, {"cuts": int(fields[7]), "cut_area": float(fields[8]),
                                                       "current": 0.0, "segments": 0})
                elif fields[0] in ("cell", "pad", "macro"):
                    level["instances"].add(box, fields[0])
                    if fields[0] == "macro":
                        level["macros"][owner] = (fields[1], box)
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError) as error:
                raise CheckError(f"{path}:{number}: can't read the line ({error})")
    if contents is None:
        raise CheckError(f"{path}: no contents line")
    return nets, contents


def parse_contents(fields):
    return {"cells": int(fields[2]), "cell_area": float(fields[3]), "macros": int(fields[4]),
            "macro_area": float(fields[5]), "core_area": float(fields[6]),
            "spares": int(fields[7]), "spare_area": float(fields[8])}


def read_contents(path):
    with open(need_file(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "contents":
                try:
                    return parse_contents(fields)
                except (IndexError, ValueError):
                    break
    raise CheckError(f"{path}: no contents line")


# Sign-off reports

def read_report(folder, odb):
    """Return the verdict and the ir check's status of the sign-off run whose files are read here."""
    report_path = need_file(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(report_path))
        ir = report["checks"]["ir"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{report_path}: no ir section ({error})")
    odb_hashes = {value for key, value in report.get("inputs", {}).items() if key.endswith(".odb")}
    if sha256(need_file(odb)) not in odb_hashes:
        raise CheckError(f"{odb} is not the database that the sign-off run in {folder} read")
    return report.get("verdict"), ir.get("status")


def read_supply(folder, net):
    path = need_file(os.path.join(folder, "ir", f"{net}.tcl"))
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set ::so::volts "([\d.]+)"', line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{path}: no supply voltage")


def read_voltages(path):
    rows = []
    with open(need_file(path)) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: can't read the line")
    if not rows:
        raise CheckError(f"{path}: no voltages")
    return rows


def read_currents(path, scale=1.0, copy=None):
    """Return the segments of a current file; with a copy path, write the scaled copy first and read that."""
    need_file(path)
    if copy:
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(path) as source, open(copy, "w", newline="") as target:
            reader = csv.reader(source)
            writer = csv.writer(target)
            writer.writerow(next(reader))
            for row in reader:
                writer.writerow(row[:6] + [f"{float(row[6]) * scale:.4e}"])
        path = copy
    segments = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                      "Node1 Y location", "Current"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                segment = (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: can't read the line")
            if segment[6] < 0 or not math.isfinite(segment[6]):
                raise CheckError(f"{path}:{number}: current {row[6]}")
            segments.append(segment)
    if not segments:
        raise CheckError(f"{path}: no segments")
    return segments, path


# Current density of one net

def across(box, x0, y0, x1, y1):
    """Return a box's extent across a segment: its height for a horizontal one, its width for a vertical one."""
    if y0 == y1 and x0 != x1:
        return box[3] - box[1]
    if x0 == x1 and y0 != y1:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def wire_width(index, x0, y0, x1, y1):
    """Return the metal width that carries a segment, or None when no shape of the layer holds both ends."""
    if index is None:
        return None
    ends = [[box for box, owner in index.near(x, y, TOLERANCE_UM) if inside(box, x, y)] for x, y in ((x0, y0), (x1, y1))]
    both = [box for box in ends[0] if box in ends[1]]
    if both:
        return max(across(box, x0, y0, x1, y1) for box in both)

    # Take a segment across two abutting shapes at the narrower of the two
    if all(ends):
        return min(max(across(box, x0, y0, x1, y1) for box in boxes) for boxes in ends)
    return None


def check_density(segments, shapes, limits, level, net):
    """Return the worst ratio per layer, the connections inside cell pins and the segments not found."""
    worst = {}
    in_pins = collections.defaultdict(lambda: [0, 0.0])
    unmatched = []

    def record(layer, ratio, text):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)

    for layer0, x0, y0, layer1, x1, y1, current in segments:
        milliamps = current * 1000.0
        if layer0 == layer1:
            if limits.get(layer0, {}).get("limit") is None:
                raise CheckError(f"{level} {net}: the LEF gives {layer0} no DCCURRENTDENSITY")
            limit = limits[layer0]["limit"]
            width = wire_width(shapes["wires"].get(layer0), x0, y0, x1, y1)
            where = "over"
            if width is None:
                # Judge the solver's links inside a cell's own pin at the layer's minimum width
                kinds = [{kind for box, kind in shapes["instances"].near(x, y, TOLERANCE_UM) if inside(box, x, y)}
                         for x, y in ((x0, y0), (x1, y1))]
                if not all(kinds):
                    unmatched.append((layer0, x0, y0, layer1, x1, y1, current))
                    continue
                kind = "pad" if "pad" in kinds[0] | kinds[1] else "macro" if "macro" in kinds[0] | kinds[1] else "cell"
                entry = in_pins[(layer0, kind)]
                entry[0] += 1
                entry[1] = max(entry[1], milliamps)
                width = limits[layer0]["width"]
                where = f"inside a {kind} pin, at the minimum width"
            ratio = milliamps / width / limit
            record(layer0, ratio, f"{milliamps:.4f} mA {where} {width:.2f} um at ({x0}, {y0})-({x1}, {y1}), "
                                  f"{milliamps / width:.4f} mA/um against {limit:g}")
        else:
            cut = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
            if cut is None:
                raise CheckError(f"{level} {net}: no cut layer between {layer0} and {layer1}")
            if limits.get(cut, {}).get("limit") is None:
                raise CheckError(f"{level} {net}: the LEF gives {cut} no DCCURRENTDENSITY")
            index = shapes["vias"].get(cut)
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            reach = VIA_REACH_UM + math.hypot(x1 - x0, y1 - y0) / 2
            best = None
            for box, via in (index.near(*middle, reach) if index else ()):
                gap = distance(box, x0, y0) + distance(box, x1, y1)
                if gap <= 2 * VIA_REACH_UM and (best is None or gap < best[0]):
                    best = (gap, via)
            if best is None:
                unmatched.append((layer0, x0, y0, layer1, x1, y1, current))
                continue
            best[1]["current"] += milliamps
            best[1]["segments"] += 1

    # Judge each via by the sum of the solver's links through it, over its whole cut area
    for cut, index in shapes["vias"].items():
        limit = limits[cut]["limit"]
        for box, via in index.items:
            if not via["segments"]:
                continue
            density = via["current"] / via["cut_area"]
            ratio = density / limit
            record(cut, ratio, f"{via['current']:.4f} mA through {via['cuts']} cuts of {via['cut_area']:.3f} um2 "
                               f"at ({box[0]:.2f}, {box[1]:.2f}), {density:.4f} mA/um2 against {limit:g}")
    return worst, dict(in_pins), unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-signoff", required=True)
    parser.add_argument("--channel-signoff", required=True)
    parser.add_argument("--chip-odb", required=True)
    parser.add_argument("--channel-odb", required=True)
    parser.add_argument("--chip-shapes", required=True)
    parser.add_argument("--channel-shapes", required=True)
    parser.add_argument("--chip-placed", required=True)
    parser.add_argument("--channel-placed", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--total-pct", type=float, default=3.0)
    parser.add_argument("--chip-pct", type=float, default=2.0)
    parser.add_argument("--channel-pct", type=float, default=1.0)
    parser.add_argument("--channel-master", default="fec_channel")
    parser.add_argument("--utilization-pct", type=float, default=52.0)
    parser.add_argument("--utilization-points", type=float, default=2.5)
    parser.add_argument("--break", dest="broken", default="0")
    args = parser.parse_args()
    failures = []
    summary = []

    def judge(ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        summary.append(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    try:
        levels = {"chip": (args.chip_signoff, args.chip_odb, args.chip_shapes),
                  "partition": (args.channel_signoff, args.channel_odb, args.channel_shapes)}
        drops = {}
        shapes = {}
        contents = {}
        at_pins = {}
        for level, (folder, odb, shapes_path) in levels.items():
            # Read the files of the sign-off run on this database
            verdict, status = read_report(folder, odb)
            say(f"{level}: sign-off in {folder} ended {verdict}, its ir check {status}, on {odb}")
            shapes[level], contents[level] = read_shapes(shapes_path)
            drops[level] = {}
            for net in NETS:
                supply = read_supply(folder, net)
                if abs(supply - args.supply) > 1e-9:
                    raise CheckError(f"{level} {net}: sign-off used {supply} V, not {args.supply} V")

                # Take the worst node of the voltage file
                voltages = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"))
                rail = args.supply if net == "VDD" else 0.0
                name, terminal, layer, x, y, voltage = max(voltages, key=lambda row: abs(rail - row[5]))
                drops[level][net] = {"mv": abs(rail - voltage) * 1000,
                                     "where": f"{name or '-'}/{terminal or '-'} on {layer} at ({x}, {y})"}
                say(f"{level} {net}: worst of {len(voltages)} nodes in {net}.voltage.csv "
                    f"{drops[level][net]['mv']:.3f} mV at {drops[level][net]['where']}")
                if level != "chip":
                    continue

                # Read the chip's voltage at the node where its solver draws each partition's current
                macros = {name: box for name, (master, box) in shapes[level][net]["macros"].items() if master == args.channel_master}
                found = [(abs(rail - voltage) * 1000, name) for name, terminal, layer, x, y, voltage in voltages
                         if name in macros and terminal == net and inside(macros[name], x, y)]
                if not macros or len(found) != len(macros):
                    raise CheckError(f"chip {net}: {len(found)} of {len(macros)} {args.channel_master} instances in voltage.csv")
                for millivolts, name in sorted(found, key=lambda item: item[1]):
                    say(f"chip {net}: {millivolts:.3f} mV at the supply pins of {name}")
                at_pins[net] = max(found)

        # Judge the drop per rail, each level against its share and the sum against the whole budget
        scale = 100.0 / (args.supply * 1000)
        for net in NETS:
            chip_mv, instance = at_pins[net]
            chip_any = drops["chip"][net]
            channel = drops["partition"][net]
            total = chip_mv + channel["mv"]
            judge(channel["mv"] * scale <= args.channel_pct,
                  f"{net} partition worst: {channel['mv']:.3f} mV ({channel['mv'] * scale:.4f}%) at {channel['where']}, "
                  f"at most {args.channel_pct:g}%")
            judge(chip_mv * scale <= args.chip_pct,
                  f"{net} chip at the partition pins of {instance}: {chip_mv:.3f} mV ({chip_mv * scale:.4f}%), at most {args.chip_pct:g}%")
            judge(chip_any["mv"] * scale <= args.chip_pct,
                  f"{net} chip worst anywhere: {chip_any['mv']:.3f} mV ({chip_any['mv'] * scale:.4f}%) at {chip_any['where']}, "
                  f"at most {args.chip_pct:g}%")
            bound = chip_any["mv"] + channel["mv"]
            say(f"{net} bound from the chip's worst anywhere: {chip_any['mv']:.3f} + {channel['mv']:.3f} = {bound:.3f} mV "
                f"({bound * scale:.4f}%)")
            judge(total * scale <= args.total_pct,
                  f"{net} both levels: {chip_mv:.3f} + {channel['mv']:.3f} = {total:.3f} mV ({total * scale:.4f}%), "
                  f"at most {args.total_pct:g}% ({args.supply * args.total_pct * 10:.1f} mV)")

        # Judge current density per layer against the technology LEF
        limits = read_lef_limits(args.lef)
        for level, (folder, odb, shapes_path) in levels.items():
            for net in NETS:
                source = os.path.join(folder, "ir", f"{net}.current.csv")
                if args.broken == "1" and level == "partition" and net == "VDD":
                    copy = os.path.join(args.work, "broken", f"{net}.current.csv")
                    segments, path = read_currents(source, scale=50.0, copy=copy)
                    say(f"planted fault: the partition's {net} currents times 50 in {path}")
                else:
                    segments, path = read_currents(source)
                say(f"{level} {net}: {len(segments)} segments in {path}")
                worst, in_pins, unmatched = check_density(segments, shapes[level][net], limits, level, net)
                for (layer, kind), (count, largest) in sorted(in_pins.items()):
                    say(f"{level} {net}: {count} {layer} links inside {kind} pins, the largest {largest:.4f} mA")
                judge(not unmatched, f"{level} {net}: every wire and via segment found in the database "
                                     f"({len(unmatched)} not found{', first ' + str(unmatched[:3]) if unmatched else ''})")
                for layer in sorted(worst, key=list(limits).index):
                    ratio, text = worst[layer]
                    judge(ratio <= 1.0, f"{level} {net} {layer}: worst {ratio:.3f} of the limit, {text}")

        # Judge utilization over all levels, placed and routed
        # Spare cells only fill free sites of a routed layout, so a placed database without them counts the
        # routed layout's spares.
        placed = {"chip": read_contents(args.chip_placed), "partition": read_contents(args.channel_placed)}
        for level, figures in placed.items():
            spares = contents[level]
            if not figures["spares"] and spares["spares"]:
                placed[level] = dict(figures, cells=figures["cells"] + spares["spares"],
                                     cell_area=figures["cell_area"] + spares["spare_area"],
                                     spares=spares["spares"], spare_area=spares["spare_area"])
                say(f"{level}: the placed database holds no spare cells, so the routed layout's {spares['spares']} "
                    f"({spares['spare_area']:.0f} um2) count in the placed figure")
        for stage, chip, channel in (("placed", placed["chip"], placed["partition"]),
                                     ("routed", contents["chip"], contents["partition"])):
            count = chip["macros"]
            content = chip["cell_area"] + count * (channel["cell_area"] + channel["macro_area"])
            percent = 100.0 * content / chip["core_area"]
            spare_area = chip["spare_area"] + count * channel["spare_area"]
            spares = (f", of which spare cells {spare_area:.0f} um2 ({chip['spares']} and {count} x {channel['spares']}, "
                      f"{100.0 * spare_area / chip['core_area']:.2f} points)" if spare_area else "")
            judge(abs(percent - args.utilization_pct) <= args.utilization_points,
                  f"{stage} utilization over all levels {percent:.2f}%: chip cells {chip['cell_area']:.0f} um2 "
                  f"({chip['cells']}) and {count} x (partition cells {channel['cell_area']:.0f} um2 ({channel['cells']}) "
                  f"and SRAMs {channel['macro_area']:.0f} um2) in a core of {chip['core_area']:.0f} um2{spares}, "
                  f"{args.utilization_pct:g}% within {args.utilization_points:g} points")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}", flush=True)
        summary.append(f"FAIL {error}")
        failures.append(str(error))

    # Keep the judged lines beside the inputs for the record
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "ir_levels.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print(f"ir_levels: {len(failures)} failed, results in {os.path.join(args.work, 'ir_levels.txt')}")
    print(f"ir_levels: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
