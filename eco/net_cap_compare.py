#!/usr/bin/env python3
# Usage: openroad -python -exit eco/net_cap_compare.py ROUTED.odb BEFORE.spef AFTER.spef
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from routed_nets import read_spef, routed_lengths  # noqa: E402

LOWER = ("M2", "M3", "M4")
UPPER = ("M5", "M6", "M7")


def fail(message):
    print(f"net_cap_compare: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: net_cap_compare.py ROUTED.odb BEFORE.spef AFTER.spef")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
if block is None:
    fail(f"{sys.argv[1]} holds no block")
geometry = routed_lengths(block)
try:
    before = read_spef(sys.argv[2])
    after = read_spef(sys.argv[3])
except (OSError, ValueError) as error:
    fail(str(error))

# SHARES BY LAYER GROUP
rows = []
for net, lengths in geometry.items():
    if net not in before or net not in after or before[net][0] <= 0.0:
        continue
    lower = sum(lengths[layer] for layer in LOWER)
    upper = sum(lengths[layer] for layer in UPPER)
    total = lower + upper + lengths["M1"]
    if total < 20.0:
        continue
    rows.append((net, lower / total, upper / total, total, before[net][0], after[net][0]))
if not rows:
    fail("no net of 20 um or more is in the database and both SPEF files")

lower_net = max((row for row in rows if row[1] >= 0.98), key=lambda row: row[3], default=None)
upper_net = max((row for row in rows if row[2] >= 0.90), key=lambda row: (row[2], row[3]), default=None)
if lower_net is None or upper_net is None:
    fail("no net runs almost only on M2 to M4, or almost only on M5 to M7")

print("Net                                         M2-M4  M5-M7  length um  C before fF  C after fF  ratio")
for net, lower, upper, total, cap_before, cap_after in (lower_net, upper_net):
    print(f"{net[:43]:43s} {lower:6.1%} {upper:6.1%} {total:10.1f} {cap_before:12.3f} {cap_after:11.3f}"
          f" {cap_after / cap_before:6.3f}")

for label, select in (("M2 to M4 only", lambda row: row[1] >= 0.98), ("M5 to M7 mostly", lambda row: row[2] >= 0.90)):
    chosen = [row for row in rows if select(row)]
    if chosen:
        ratio = sum(row[5] for row in chosen) / sum(row[4] for row in chosen)
        print(f"{label}: {len(chosen)} nets, C after over before {ratio:.3f}")
print("net_cap_compare: PASS")
