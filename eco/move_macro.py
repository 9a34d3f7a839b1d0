# Run as: openroad -python -exit eco/move_macro.py IN.odb OUT.odb
# Writes a copy of a database with its first weight bank moved east by one
# placement site.
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
site = block.getRows()[0].getSite().getWidth()
x, y = bank.getOrigin()
bank.setPlacementStatus("PLACED")
bank.setOrigin(x + site, y)
bank.setPlacementStatus("FIRM")
print(f"moved {bank.getName()} east by {site / block.getDbUnitsPerMicron():g} um")
odb.write_db(database, target)
