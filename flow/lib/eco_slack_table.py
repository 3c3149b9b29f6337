#!/usr/bin/env python3
"""Flow slack of an ECO round against sign-off's"""

import argparse
import json
import re
import sys

# Largest difference between the flow and sign-off on the same database
TOLERANCE_NS = 0.020


def flow_slacks(path):
    """Setup and hold slack of each corner before the round's repair"""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s+before repair\s+(\S+)\s+(\S+)\s*$", line)
            if match:
                slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="round report of functional_eco.tcl (6_eco_timing_*.rpt)")
    parser.add_argument("signoff", help="report.json of the sign-off run on the round's input")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    with open(args.signoff) as handle:
        figures = json.load(handle)["figures"]
    if not flow:
        sys.exit(f"eco_slack_table: no slack in {args.flow}")

    # Pair each flow corner with sign-off's corner of the same first word
    rows = []
    for corner, (setup, hold) in flow.items():
        for kind, value in (("setup", setup), ("hold", hold)):
            keys = [key for key in figures if re.match(rf"^{kind}_slack_{args.mode}_{corner}_.*_ns$", key)]
            if len(keys) != 1:
                sys.exit(f"eco_slack_table: no sign-off figure for {kind} at {corner} in mode {args.mode}")
            rows.append((corner, kind, value, figures[keys[0]]))

    print(args.title or f"{args.flow} against {args.signoff}")
    print(f"{'corner':8} {'check':6} {'flow ns':>9} {'sign-off ns':>12} {'difference ps':>14}")
    worst = 0.0
    for corner, kind, value, signoff in rows:
        difference = (value - signoff) * 1000.0
        worst = max(worst, abs(difference))
        print(f"{corner:8} {kind:6} {value:9.4f} {signoff:12.4f} {difference:14.1f}")
    verdict = "PASS" if worst <= TOLERANCE_NS * 1000.0 else "FAIL"
    print(f"{verdict}: largest difference {worst:.1f} ps, allowed {TOLERANCE_NS * 1000.0:.0f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


main()
