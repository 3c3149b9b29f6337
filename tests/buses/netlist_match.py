# Routed database against its written netlist

import re
import sys

import odb

odb_path, netlist_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()

# Take every instance but the physical cells, which the netlist is written without
in_database = set()
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if kind.startswith(("COVER", "ENDCAP", "PAD_SPACER")) or kind in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"):
        continue
    in_database.add(inst.getName().replace("\\", "") + " " + inst.getMaster().getName())

in_netlist = set()
with open(netlist_path) as handle:
    for line in handle:
        found = re.match(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\(", line)
        if found and found.group(1) not in ("input", "output", "wire", "module", "assign"):
            in_netlist.add(found.group(2).lstrip("\\") + " " + found.group(1))

missing = sorted(in_database - in_netlist)
extra = sorted(in_netlist - in_database)
print(f"netlist: {len(in_netlist)} instances in {netlist_path}, {len(in_database)} without physical cells in {odb_path}")
if missing or extra:
    print(f"netlist: {len(missing)} only in the database ({', '.join(missing[:5])}), "
          f"{len(extra)} only in the netlist ({', '.join(extra[:5])})")
    sys.exit(1)
print("netlist: the database and the netlist hold the same instances of the same cells")
