#!/usr/bin/env python3
# Scan flip-flop bypass for the scan check's planted fault
"""Usage: bypass_flop.py NETLIST OUT"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()

# Find the scan flip-flops with their scan input and output nets
cell = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
flops = []
for match in cell.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
    if "SCD" in pins and "Q" in pins:
        flops.append((match.group(2), pins["SCD"], pins["Q"], match.start(3), match.end(3)))

# Pick the middle flip-flop whose output feeds the next flip-flop's scan input directly
by_scan_input = {}
for name, scan_in, out, start, end in flops:
    by_scan_input.setdefault(scan_in, []).append((name, start, end))
candidates = [flop for flop in flops if len(by_scan_input.get(flop[2], [])) == 1]
if not candidates:
    sys.exit("bypass_flop: no scan flip-flop feeds the next one directly")
name, scan_in, out, own_start, own_end = candidates[len(candidates) // 2]
follower, start, end = by_scan_input[out][0]

# Let the follower read the picked flip-flop's scan input, and tie the picked one's scan input low
edits = []
for first, last, old, new in ((start, end, out, scan_in), (own_start, own_end, scan_in, "1'b0")):
    connections = text[first:last]
    changed = re.sub(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".SCD({new} )", connections, count=1)
    if changed == connections:
        sys.exit(f"bypass_flop: no scan input rewritten at {first}")
    edits.append((first, last, changed))
for first, last, changed in sorted(edits, reverse=True):
    text = text[:first] + changed + text[last:]
open(sys.argv[2], "w").write(text)
print(f"scan: planted fault, {name.lstrip(chr(92))} taken off its chain, {follower.lstrip(chr(92))} reads {scan_in} "
      f"and its own scan input is tied low in {sys.argv[2]}")
