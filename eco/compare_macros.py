# Run as: openroad -python -exit eco/compare_macros.py FROZEN.odb ECO.odb
import os
import sys

import odb

if len(sys.argv) != 3:
    print("compare_macros: FAIL usage: compare_macros.py FROZEN.odb ECO.odb")
    sys.exit(1)


def macros(path):
    """Origin in um, orientation and status of each macro, by instance name."""
    if not os.path.isfile(path):
        print(f"compare_macros: FAIL cannot read {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"compare_macros: FAIL no design in {path}")
        sys.exit(1)
    units = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getOrigin()
            name = inst.getName().replace("\\", "")
            found[name] = (inst.getMaster().getName(), f"{x / units:.3f}", f"{y / units:.3f}",
                           inst.getOrient(), inst.getPlacementStatus())
    return found


frozen_path, eco_path = sys.argv[1:3]
frozen = macros(frozen_path)
eco = macros(eco_path)
if not frozen:
    print(f"compare_macros: FAIL no macro in {frozen_path}")
    sys.exit(1)

# MACROS
differences = 0
for name in sorted(frozen.keys() | eco.keys()):
    before = frozen.get(name)
    after = eco.get(name)
    if before is None or after is None:
        print(f"FAIL macro {name} is only in {frozen_path if after is None else eco_path}")
        differences += 1
    elif before[:4] != after[:4]:
        print(f"FAIL macro {name} {before[0]}: at ({before[1]}, {before[2]}) {before[3]} when frozen, "
              f"at ({after[1]}, {after[2]}) {after[3]} after the ECO")
        differences += 1
    else:
        print(f"macro {name} {before[0]} at ({before[1]}, {before[2]}) {before[3]} {after[4]}")
if differences:
    print(f"compare_macros: {differences} of {len(frozen)} macros differ")
    sys.exit(1)
print(f"compare_macros: PASS, {len(frozen)} macros as frozen")
