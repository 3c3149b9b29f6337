#!/usr/bin/env python3
"""Idle power against the workload's standard-cell power."""

import argparse
import collections
import json
import re
import sys

LIMIT = 0.15
STANDARD = ("Sequential", "Combinational", "Clock")


def read_groups(path):
    """Return the total power of each group in milliwatts."""
    with open(path) as report:
        groups = json.load(report)
    figures = {}
    for group in STANDARD + ("Macro", "Pad", "Total"):
        if group not in groups or "total" not in groups[group]:
            sys.exit(f"idle_power: no group {group} in {path}")
        figures[group] = float(groups[group]["total"]) * 1e3
    figures["Standard cells"] = sum(figures[group] for group in STANDARD)
    return figures


def read_blocks(path):
    """Return the standard-cell power of each block in milliwatts."""
    blocks = collections.Counter()
    with open(path) as cells:
        for line in cells:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"idle_power: line not understood in {path}: {line.strip()}")
            name, cell, total = fields[0], fields[1], float(fields[5])
            if cell.startswith(("RM_IHPSG13", "sg13g2_IOPad")):
                continue
            # Name a block by its RTL instance
            # The tree and repair cells keep names of their own.
            parts = name.split("/")
            unit = re.compile(r"^(u_\w+|g_channel\[\d+\]\.\w+)$")
            if re.match(r"^g_channel\[\d+\]\.u_channel$", parts[0]):
                inner = parts[1] if len(parts) > 2 and unit.match(parts[1]) else "clock tree and top"
                block = "partition " + inner
            elif len(parts) > 1 and unit.match(parts[0]):
                block = re.sub(r"^g_channel\[\d+\]\.", "", parts[0])
            else:
                block = "chip clock tree and top"
            blocks[block] += total * 1e3
    return blocks


TREES = (
    (r"^g_channel\[\d+\]\.u_channel/(delaybuf_|clkbuf_regs_|clkbuf_[\d_]+clk_regs$|ungated_)",
     "partition branch ahead of the channel gate"),
    (r"^g_channel\[\d+\]\.u_channel/clkbuf_.*gated_clk", "partition tree behind the channel gate"),
    (r"^g_channel\[\d+\]\.u_channel/clkbuf_", "partition root to the channel gate"),
    (r"^g_channel\[\d+\]\.u_channel/clkload", "partition tree behind the channel gate"),
    (r"^(clkbuf_|clkload).*core_clk_core_regs$", "chip core register tree"),
    (r"^(clkbuf_|clkload).*core_clk_core$", "chip core tree to the gates"),
    (r"^channel_clk_", "chip trunk to the partitions"),
    (r"^(clkbuf_|clkload).*(clk_symbol|u_input)", "chip symbol and input trees"),
    (r"^(clkbuf_|clkload).*(clk_ring|u_ring)", "chip ring trees"),
    (r"^((clkbuf_|clkload).*(out_phase|out_div|u_output)|divider_clk_buffer)", "chip output trees"),
    (r"^(clkbuf_|clkload)", "chip other gated trees"),
)


def read_trees(path):
    """Return the power of the clock tree cells of each tree in milliwatts."""
    trees = collections.Counter()
    with open(path) as cells:
        for line in cells:
            if line.startswith("#"):
                continue
            fields = line.split()
            name = fields[0].replace("\\", "")
            for pattern, tree in TREES:
                if re.search(pattern, name):
                    trees[tree] += float(fields[5]) * 1e3
                    break
    return trees


def read_partitions(path):
    """Return the standard-cell power of each partition instance in milliwatts."""
    partitions = collections.Counter()
    with open(path) as cells:
        for line in cells:
            fields = line.split()
            if line.startswith("#") or fields[1].startswith(("RM_IHPSG13", "sg13g2_IOPad")):
                continue
            found = re.match(r"^(g_channel\[\d+\]\.u_channel)/", fields[0].replace("\\", ""))
            if found:
                partitions[found.group(1)] += float(fields[5]) * 1e3
    return partitions


def read_spares(path):
    """Return the spare cells (spare_*) of the analysis by owner, the chip or a partition instance, and their
    leakage and total power in milliwatts."""
    owners = collections.Counter()
    leakage = 0.0
    total = 0.0
    with open(path) as cells:
        for line in cells:
            if line.startswith("#"):
                continue
            fields = line.split()
            owner, _, leaf = fields[0].replace("\\", "").rpartition("/")
            if leaf.startswith("spare_"):
                owners[owner or "chip"] += 1
                leakage += float(fields[4]) * 1e3
                total += float(fields[5]) * 1e3
    return owners, leakage, total


def count_spares(path):
    """Return the number of spare cells in a netlist."""
    with open(path) as netlist:
        return len(re.findall(r"^\s*sg13g2_\w+\s+\\?spare_\S*\s*\(", netlist.read(), re.M))


COUNTS = {1: "one", 2: "two", 3: "three", 4: "four"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("idle")
    parser.add_argument("workload")
    parser.add_argument("--channels", type=int, default=0,
                        help="check that the workload loads this many partition instances, each to a share of the busiest")
    parser.add_argument("--netlists", nargs=2, metavar=("CHIP", "PARTITION"),
                        help="check that every spare cell of the chip and partition netlists is in both analyses")
    arguments = parser.parse_args()

    idle = read_groups(arguments.idle)
    workload = read_groups(arguments.workload)

    # Report both windows
    print("idle_power: power in mW, typical corner")
    print(f"idle_power: {'group':<16} {'idle':>9} {'workload':>9}")
    for group in STANDARD + ("Standard cells", "Macro", "Pad", "Total"):
        label = {"Macro": "SRAM macros", "Pad": "Pads", "Total": "All"}.get(group, group)
        print(f"idle_power: {label:<16} {idle[group]:9.3f} {workload[group]:9.3f}")

    # List the blocks that draw the idle power
    idle_blocks = read_blocks(arguments.idle + ".cells")
    workload_blocks = read_blocks(arguments.workload + ".cells")
    idle_partitions = read_partitions(arguments.idle + ".cells")
    workload_partitions = read_partitions(arguments.workload + ".cells")
    count = len(workload_partitions)
    instances = COUNTS.get(count, str(count))
    print(f"idle_power: standard-cell power by block in mW (partition figures sum the {instances} instances)")
    for block, power in idle_blocks.most_common(12):
        print(f"idle_power:   {block:<36} {power:8.3f} {workload_blocks[block]:9.3f}")

    # List the clock tree cells by tree
    # The trees are named by the tree builder and the clock scripts.
    idle_trees = read_trees(arguments.idle + ".cells")
    workload_trees = read_trees(arguments.workload + ".cells")
    print(f"idle_power: clock tree buffers by tree in mW (partition figures sum the {instances} instances)")
    for tree, power in idle_trees.most_common():
        print(f"idle_power:   {tree:<44} {power:8.3f} {workload_trees[tree]:9.3f}")

    # Check that the analyses hold every spare cell, whose leakage counts in both windows
    spares_found = True
    if arguments.netlists:
        chip_spares, channel_spares = (count_spares(path) for path in arguments.netlists)
        for window, path in (("idle", arguments.idle), ("workload", arguments.workload)):
            owners, leakage, total = read_spares(path + ".cells")
            partitions = sorted(set(workload_partitions) | {owner for owner in owners if owner != "chip"})
            wrong = [owner for owner in ["chip"] + partitions
                     if owners[owner] != (chip_spares if owner == "chip" else channel_spares)]
            if not chip_spares and not channel_spares and not owners:
                print(f"idle_power: {window}, no spare cells in the netlists or the analysis")
                continue
            print(f"idle_power: {window}, spare cells analysed: {owners['chip']} of the chip netlist's {chip_spares}, "
                  f"{', '.join(str(owners[name]) for name in partitions)} of the partition netlist's {channel_spares} in "
                  f"its instances; their leakage {leakage:.4f} mW, all their power {total:.4f} mW")
            if wrong:
                print(f"idle_power: {window}, spare cells missing from the analysis in {', '.join(wrong)}")
                spares_found = False

    # Judge the ratios against the limit
    standard_ratio = idle["Standard cells"] / workload["Standard cells"]
    all_ratio = idle["Total"] / workload["Total"]
    against_standard = idle["Total"] / workload["Standard cells"]
    print(f"idle_power: standard cells, idle / workload {100 * standard_ratio:.2f}% (limit {100 * LIMIT:.0f}%)")
    print(f"idle_power: with pads and SRAM macros, idle / workload {100 * all_ratio:.2f}% "
          f"(limit {100 * LIMIT:.0f}%)")
    print(f"idle_power: with pads and SRAM macros, idle / workload standard cells {100 * against_standard:.2f}%")
    # Check that the workload loads every partition, so that the full load counts every gated channel
    # A partition that the workload leaves idle draws about its idle power, far below a loaded one's.
    loaded = True
    if arguments.channels:
        busiest = max(workload_partitions.values(), default=0.0)
        print("idle_power: standard-cell power by partition instance in mW, idle and workload")
        for name in sorted(workload_partitions, key=lambda item: int(re.search(r"\d+", item).group())):
            share = workload_partitions[name] / busiest if busiest else 0.0
            print(f"idle_power:   {name:<28} {idle_partitions[name]:8.3f} {workload_partitions[name]:9.3f}  "
                  f"{100 * share:5.1f}% of the busiest")
            if share < 0.5:
                print(f"idle_power: the workload leaves {name} below half the busiest partition's power")
                loaded = False
        if count != arguments.channels:
            print(f"idle_power: {count} partition instances, not {arguments.channels}")
            loaded = False
    if standard_ratio <= LIMIT and all_ratio < LIMIT and loaded and spares_found:
        print("idle_power: PASS")
        return 0
    print("idle_power: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
