#!/usr/bin/env python3
# Spare flip-flop clock move for the scan check's planted fault
"""Usage: untie_spare.py NETLIST OUT"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()

# Find the tie nets and the scan flip-flops with their clock nets
cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
ties = set()
flops = []
for match in cell.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
    if match.group(1) in ("sg13g2_tielo", "sg13g2_tiehi"):
        ties.update(net for pin, net in pins.items() if pin in ("L_LO", "L_HI") and net)
    elif match.group(1).startswith("sg13g2_sdf") and "CLK" in pins:
        flops.append((match.group(2).lstrip("\\"), pins["CLK"], match.start(3), match.end(3)))

# Pick the first unused spare and the clock net of the first register that is no spare
spares = [flop for flop in flops if flop[0].startswith("spare_") and (flop[1] in ties or re.match(r"^1'b[01]$", flop[1]))]
registers = [flop for flop in flops if not flop[0].startswith("spare_")]
if not spares:
    sys.exit("untie_spare: no spare flip-flop with its clock tied")
if not registers:
    sys.exit("untie_spare: no register clock to move a spare to")
name, tie, start, end = spares[0]
clock = registers[0][1]

# Move the spare's clock pin from its tie to that clock net
connections = text[start:end]
changed = re.sub(r"\.CLK\(\s*" + re.escape(tie) + r"\s*\)", lambda _: f".CLK({clock} )", connections, count=1)
if changed == connections:
    sys.exit(f"untie_spare: no clock pin rewritten on {name}")
open(sys.argv[2], "w").write(text[:start] + changed + text[end:])
print(f"scan: planted fault, spare {name} clocked by {clock} instead of its tie {tie} in {sys.argv[2]}, "
      f"so it counts as used and is on no chain")
