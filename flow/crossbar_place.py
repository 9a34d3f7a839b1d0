# Run as: openroad -python -exit flow/crossbar_place.py IN.odb OUT.odb CELLS.txt
#
# Structured placement of the gather crossbar, ahead of global placement.
#
# The crossbar selects 45 pair weights of 4 bits from the 384 registered bank
# data bits. Each data bit reaches one AND-OR term in every one of the 45
# pairs. Left to the global placer, the terms of one pair gather together and
# each data bit must visit all 45 clusters, so that on run r4c the data nets
# of the late bank registers made 42% of the routing demand in the congested
# south leg. Here the terms are laid out as a matrix instead: one column per
# pair, and one row per data bit, so that a data bit runs along its row and a
# pair's OR tree stays inside its column.
#
# The script
# - finds the cone of combinational cells behind each capture register of the
#   crossbar (the table_value registers), up to the registers that feed it,
# - removes the synthesis buffers inside those cones, so that the data and
#   select nets are buffered again along the placed rows and columns,
# - places every cone cell that belongs to one pair in that pair's column, at
#   the height of the data bits that it reads, on legal sites, and
# - sets those cells and the capture registers LOCKED, and lists them in
#   CELLS.txt, so that global placement works around them. Global placement
#   releases them again (macros are FIRM, so the two never mix).
import os
import re
import sys
from collections import defaultdict

import odb

source, target, cell_file = sys.argv[1:4]
center_x = float(os.environ.get("CROSSBAR_CENTER_X", "138"))
center_y = float(os.environ.get("CROSSBAR_CENTER_Y", "80"))
density = float(os.environ.get("CROSSBAR_DENSITY", "0.45"))
pairs = 45

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential() or master.getName().startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# CAPTURE REGISTERS
# gen_fold_first[a].gen_fold_second[b] is pair a * (19 - a) / 2 + b - a - 1.
capture_pattern = re.compile(r"gen_fold_first\[(\d+)\]\.gen_fold_second\[(\d+)\]\.table_value\[(\d+)\]")
captures = {}
for inst in block.getInsts():
    match = capture_pattern.search(plain(inst.getName()))
    if match and is_register(inst):
        a, b, bit = (int(group) for group in match.groups())
        captures[inst.getName()] = (a * (19 - a) // 2 + b - a - 1, bit, inst)
if len(captures) != 4 * pairs:
    sys.exit(f"FAIL crossbar: {len(captures)} capture registers, expected {4 * pairs}")


def data_pin(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "D":
            return iterm
    sys.exit(f"FAIL crossbar: {plain(inst.getName())} has no D pin")


def cones():
    # Combinational cells behind each capture register, and the pairs that
    # each one serves.
    owners = defaultdict(set)
    for pair, _, inst in captures.values():
        pending = [data_pin(inst).getNet()]
        seen = set()
        while pending:
            source_inst = driver(pending.pop())
            if source_inst is None or is_register(source_inst) or source_inst.getId() in seen:
                continue
            seen.add(source_inst.getId())
            owners[source_inst.getId()].add(pair)
            pending.extend(input_nets(source_inst))
    return owners


# SYNTHESIS BUFFERS
# A buffer in a cone is removed by moving its loads onto its input net.
removed = 0
for inst_id in list(cones()):
    inst = odb.dbInst.getInst(block, inst_id)
    if inst is None or not is_buffer(inst):
        continue
    inputs = input_nets(inst)
    out = output_iterm(inst)
    if len(inputs) != 1 or out is None or out.getNet() is None or out.getNet().getBTerms():
        continue
    in_net, out_net = inputs[0], out.getNet()
    loads = [iterm for iterm in out_net.getITerms() if iterm.getInst().getId() != inst.getId()]
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(in_net)
    odb.dbInst.destroy(inst)
    odb.dbNet.destroy(out_net)
    removed += 1

owners = cones()
cells = {inst_id: next(iter(pair_set)) for inst_id, pair_set in owners.items() if len(pair_set) == 1}
shared = len(owners) - len(cells)

# ROW KEYS
# Data bit 48 * bank + 4 * offset + k sits on row
#   (bank // 4, k, bank % 4, offset)
# so that the north banks' bits fill the upper half of the matrix and the
# east banks' bits the lower half.
data_pattern = re.compile(r"bank_word_late\[(\d+)\]")


def data_row(index):
    bank, rest = divmod(index, 48)
    offset, bit = divmod(rest, 4)
    return ((1 - bank // 4) * 4 + bit) * 48 + (bank % 4) * 12 + offset


rows_total = 384
memo = {}


def leaf_rows(inst):
    # Rows of the data registers that a cone cell reads.
    if inst.getId() in memo:
        return memo[inst.getId()]
    found = []
    for net in input_nets(inst):
        source_inst = driver(net)
        if source_inst is None:
            continue
        if is_register(source_inst):
            match = data_pattern.search(plain(source_inst.getName()))
            if match:
                found.append(data_row(int(match.group(1))))
        elif source_inst.getId() in owners:
            found.extend(leaf_rows(source_inst))
    memo[inst.getId()] = found
    return found


sys.setrecursionlimit(100000)
columns = defaultdict(list)
for inst_id, pair in cells.items():
    inst = odb.dbInst.getInst(block, inst_id)
    found = leaf_rows(inst)
    key = sum(found) / len(found) if found else rows_total / 2
    columns[pair].append((key, inst))
for pair, bit, inst in captures.values():
    # Capture registers sit at the middle of their bit's two row groups.
    columns[pair].append(((bit + 2) * 48, inst))

# OUTLINE OF THE MATRIX
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for col in columns.values() for _, inst in col)
side = (area / density) ** 0.5
site = block.getRows()[0].getSite()
site_w, row_h = site.getWidth(), site.getHeight()
column_w = int(side / pairs / site_w) * site_w
width = column_w * pairs
height = int(area / density / width / row_h + 1) * row_h
x0 = int(center_x * dbu - width / 2)
y0 = int(center_y * dbu - height / 2)

rows = []
for row in block.getRows():
    box = row.getBBox()
    if box.yMin() >= y0 and box.yMax() <= y0 + height and box.xMin() <= x0 and box.xMax() >= x0 + width:
        rows.append(row)
rows.sort(key=lambda row: row.getBBox().yMin())
if len(rows) * row_h < 0.98 * height:
    sys.exit(f"FAIL crossbar: only {len(rows)} whole rows under the matrix at ({x0 / dbu:.2f}, {y0 / dbu:.2f})")
x0 = rows[0].getBBox().xMin() + ((x0 - rows[0].getBBox().xMin()) // site_w) * site_w

# PLACEMENT
# Each column is filled bottom to top in row-key order, with the same share of
# cell width on every row, left-aligned, so that a strip on the right of each
# column stays free for buffers and the select registers.
listed = []
for pair in range(pairs):
    column = sorted(columns[pair], key=lambda item: (item[0], item[1].getName()))
    left = x0 + pair * column_w
    total = sum(inst.getMaster().getWidth() for _, inst in column)
    share = total / len(rows)
    line, used, filled = 0, 0, 0
    for _, inst in column:
        w = inst.getMaster().getWidth()
        if used > 0 and (filled >= share * (line + 1) or used + w > column_w):
            line += 1
            used = 0
        if line >= len(rows):
            sys.exit(f"FAIL crossbar: column {pair} does not fit")
        row = rows[line]
        inst.setOrient(row.getOrient())
        inst.setLocation(left + used, row.getBBox().yMin())
        inst.setPlacementStatus("LOCKED")
        used += w
        filled += w
        listed.append(inst.getName())

with open(cell_file, "w") as handle:
    handle.write("\n".join(listed) + "\n")
print(f"crossbar: {removed} synthesis buffers removed, {len(listed)} cells placed in {pairs} columns, "
      f"{shared} cone cells shared between pairs left free")
print(f"crossbar: matrix {width / dbu:.2f} x {height / dbu:.2f} um at ({x0 / dbu:.2f}, {y0 / dbu:.2f}), "
      f"column {column_w / dbu:.3f} um, {len(rows)} rows, {area / dbu / dbu:.0f} um2 of cells")
odb.write_db(database, target)
