#!/usr/bin/env python3
# ECO rounds against sign-off
"""Usage: eco_table.py [--limit NS] ROUND=LOG_FOLDER:SIGNOFF_RUN ...

Each log folder holds the eco_report logs (eco_report_MODE_CORNER.log, make eco-report) of one round's
layout, whose "ECO timing:" lines give the worst setup and hold slack per mode and corner. Each is set
against the figures of the sign-off run on the same layout, from its report.json.
"""

import glob
import json
import os
import sys


def flow_figures(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "eco_report_*.log"))):
        with open(path) as handle:
            for line in handle:
                if line.startswith("ECO timing: "):
                    words = line.split()
                    stage, mode, corner, side, slack = words[2:7]
                    if stage == "repaired":
                        continue
                    found[(mode, corner, side)] = (float(slack), words[7] if len(words) > 7 else "")
    return found


def signoff_figures(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def main(argv):
    limit = 0.020
    if len(argv) > 2 and argv[1] == "--limit":
        limit = float(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[0])
        print("eco_table: FAIL")
        return 1
    rows = []
    failed = []
    for argument in argv[1:]:
        label, rest = argument.split("=", 1)
        folder, run = rest.split(":", 1)
        flow = flow_figures(folder)
        signoff = signoff_figures(run)
        if not flow:
            failed.append(f"{label}: no ECO timing lines in {folder}")
            continue
        if signoff is None:
            failed.append(f"{label}: no report.json in {run}")
            continue
        for (mode, corner, side), (slack, endpoint) in sorted(flow.items()):
            keys = [key for key in signoff if key.startswith(f"{side}_slack_{mode}_{corner}_")]
            if len(keys) != 1:
                failed.append(f"{label}: no sign-off figure {side}_slack_{mode}_{corner}_* in {run}")
                continue
            reference = signoff[keys[0]]
            difference = slack - reference
            good = abs(difference) <= limit
            if not good:
                failed.append(f"{label}: {mode} {corner} {side} differs by {difference:+.4f} ns")
            rows.append([label, mode, corner, side, f"{slack:+.4f}", f"{reference:+.4f}", f"{difference:+.4f}",
                         "pass" if good else "FAIL", endpoint])

    # Print the table
    header = ["round", "mode", "corner", "side", "flow", "sign-off", "difference", "verdict", "flow's worst endpoint"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for text in failed:
        print(f"eco_table: {text}")
    good = sum(row[7] == "pass" for row in rows)
    print(f"eco_table: {good} passed, {len(rows) - good + len([text for text in failed if 'differs' not in text])} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
