# Run as: openroad -python -exit eco/count_banned.py DATABASE.odb|NETLIST.v BANNED_CELLS.txt
import collections
import os
import re
import sys

if len(sys.argv) != 3:
    print("count_banned: FAIL usage: count_banned.py DATABASE.odb|NETLIST.v BANNED_CELLS.txt")
    sys.exit(1)
design_path, list_path = sys.argv[1:3]
for path in (design_path, list_path):
    if not os.path.isfile(path):
        print(f"count_banned: FAIL cannot read {path}")
        sys.exit(1)

with open(list_path) as handle:
    banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
if not banned:
    print(f"count_banned: FAIL {list_path} names no cell")
    sys.exit(1)


def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}
    return [(name, cell) for cell, name in instance.findall(text) if cell not in keywords]


def database_instances(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        return []
    return [(inst.getName(), inst.getMaster().getName()) for inst in block.getInsts()]


instances = netlist_instances(design_path) if design_path.endswith(".v") else database_instances(design_path)
if not instances:
    print(f"count_banned: FAIL no instance in {design_path}")
    sys.exit(1)

# BANNED INSTANCES
counts = collections.Counter()
for name, master in instances:
    if master in banned:
        counts[master] += 1
        print(f"BANNED {name} {master}")
for master, count in sorted(counts.items()):
    print(f"BANNED CELL {master} {count}")
total = sum(counts.values())
print(f"BANNED INSTANCES {total} of {len(instances)} in {design_path}")
sys.exit(1 if total else 0)
