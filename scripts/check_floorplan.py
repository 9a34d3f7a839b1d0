#!/usr/bin/env python3
# Usage: scripts/check_floorplan.py PLACED.odb flow/pnr.mk SYNTH_STAT.txt
import fnmatch
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    # OpenDB is only importable inside OpenROAD, so run again there. A crash
    # there (an unreadable database aborts) also counts as a failure.
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: FAIL openroad is not installed")
        sys.exit(1)
    result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", "-python", *sys.argv])
    if result.returncode != 0:
        print(f"check_floorplan: FAIL (exit status {result.returncode})")
    sys.exit(0 if result.returncode == 0 else 1)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_nets import wire_items  # noqa: E402

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL {message}")


def verdict():
    if problems:
        print(f"check_floorplan: {len(problems)} problems")
        sys.exit(1)
    print("check_floorplan: PASS")
    sys.exit(0)


# INPUTS
if len(sys.argv) != 4:
    print("usage: check_floorplan.py PLACED.odb SETTINGS.mk SYNTH_STAT.txt")
    sys.exit(1)
database_path, settings_path, stat_path = sys.argv[1:4]
for path in (database_path, settings_path, stat_path):
    if not os.path.isfile(path):
        print(f"check_floorplan: FAIL cannot read {path}")
        sys.exit(1)

settings = {}
with open(settings_path) as handle:
    for line in handle:
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
required = ["DIE_SIDE", "NOTCH_CORNER", "UTIL_TARGET", "CORE_MARGIN", "MACRO_HALO", "BANK_CHANNEL", "UTIL_MIN", "UTIL_MAX",
            "SCAN_CHAINS", "MIN_SIGNAL_LAYER", "MAX_SIGNAL_LAYER", "SYNC_PATTERN"]
missing = [name for name in required if name not in settings]
if missing:
    print(f"check_floorplan: FAIL settings without {' '.join(missing)}")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    print(f"check_floorplan: FAIL no design in {database_path}")
    sys.exit(1)
tech = database.getTech()


def dbu(microns):
    return int(round(float(microns) * block.getDbUnitsPerMicron()))


def um(value):
    return value / block.getDbUnitsPerMicron()


die = block.getDieArea()
core = block.getCoreArea()
corner = dbu(settings["NOTCH_CORNER"])
margin = dbu(settings["CORE_MARGIN"])
halo = dbu(settings["MACRO_HALO"])
notch = (corner, corner, die.xMax(), die.yMax())
core_notch = (corner - margin, corner - margin, core.xMax(), core.yMax())


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def plain(name):
    return name.replace("\\", "")


# UTILIZATION ON THE L
l_area = (core.dx() * core.dy()
          - (core_notch[2] - core_notch[0]) * (core_notch[3] - core_notch[1]))
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * used / l_area
low, high = float(settings["UTIL_MIN"]), float(settings["UTIL_MAX"])
print(f"utilization on the L: {utilization:.1f}% (band {low:g} to {high:g}%)")
if not low <= utilization <= high:
    fail(f"utilization {utilization:.1f}% is outside {low:g} to {high:g}%")

# STARTING UTILIZATION
# The synthesized standard cells plus the macros over the L-shaped core. The
# die side must be the multiple of 4.32 um whose start lies nearest the
# target, so that the notch corner stays on the row and M4 track grids.
cell_area = None
stat_macros = {}
with open(stat_path) as handle:
    rows = {}
    for line in handle:
        match = re.match(r"^\s+(\d+)\s+(\d[0-9.Ee+-]*)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            rows[match.group(3)] = float(match.group(2))
        match = re.match(r"^\s*Chip area for module .*:\s+([0-9.]+)\s*$", line)
        if match:
            cell_area = sum(area for name, area in rows.items() if not name.startswith("fakeram"))
            stat_macros = {name: area for name, area in rows.items() if name.startswith("fakeram")}
if cell_area is None or not stat_macros:
    fail(f"no cell area or no macros in {stat_path}")
else:
    step = 4.32
    side = float(settings["DIE_SIDE"])
    target = float(settings["UTIL_TARGET"])
    macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    margin_um = float(settings["CORE_MARGIN"])

    def start_utilization(die_side):
        l_core = (die_side - 2 * margin_um) ** 2 - (die_side / 2) ** 2
        return 100.0 * (cell_area + macro_area) / l_core

    if abs(um(die.xMax() - die.xMin()) - side) > 1e-3 or abs(um(die.yMax() - die.yMin()) - side) > 1e-3:
        fail(f"die is {um(die.dx()):.2f} x {um(die.dy()):.2f} um, settings give {side:g} um")
    if abs(float(settings["NOTCH_CORNER"]) - side / 2) > 1e-3:
        fail(f"notch corner {settings['NOTCH_CORNER']} um is not half the die side {side:g} um")
    steps = [round(side / step) + offset for offset in range(-3, 4)]
    nearest = min(steps, key=lambda k: abs(start_utilization(k * step) - target))
    start = start_utilization(side)
    print(f"starting utilization: {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
          f"on a {side:g} um die is {start:.1f}% (target {target:g}%)")
    for k in sorted(steps):
        print(f"  die {k * step:7.2f} um  start {start_utilization(k * step):5.1f}%")
    if abs(side / step - round(side / step)) > 1e-6:
        fail(f"die side {side:g} um is not a multiple of {step} um")
    elif nearest != round(side / step):
        fail(f"die side {side:g} um is not the {step} um step nearest {target:g}% "
             f"({nearest * step:.2f} um starts at {start_utilization(nearest * step):.1f}%)")

# NOTCH
for row in block.getRows():
    if overlaps(corners(row.getBBox()), notch):
        fail(f"row {row.getName()} reaches into the notch")
for inst in block.getInsts():
    if overlaps(corners(inst.getBBox()), notch):
        fail(f"instance {plain(inst.getName())} lies in the notch")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(corners(box), notch):
                fail(f"supply shape of {net.getName()} in the notch at "
                     f"({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
                break
    wire = net.getWire()
    if wire is not None:
        for kind, _, box in wire_items(wire):
            if kind == "wire" and overlaps(box, notch):
                fail(f"signal wire of {plain(net.getName())} in the notch")
                break
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if overlaps(corners(box), notch):
                fail(f"pin {plain(bterm.getName())} in the notch")
blocked = {obstruction.getBBox().getTechLayer().getName()
           for obstruction in block.getObstructions()
           if corners(obstruction.getBBox())[:2] <= notch[:2]
           and corners(obstruction.getBBox())[2:] >= notch[2:]}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and layer.getName() not in blocked:
        fail(f"no routing obstruction over the notch on {layer.getName()}")
if not any(corners(blockage.getBBox())[:2] <= notch[:2] and corners(blockage.getBBox())[2:] >= notch[2:]
           for blockage in block.getBlockages()):
    fail("no placement blockage over the notch")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
counts = {}
for inst in macros:
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
if counts != {"fakeram_256x64": 8, "fakeram7_64x256": 1}:
    fail(f"macros found: {counts}, expected eight fakeram_256x64 and one fakeram7_64x256")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
for inst in macros:
    name = plain(inst.getName())
    box = corners(inst.getBBox())
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"macro {name} is turned {orient}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
    inside = (box[0] >= core.xMin() and box[1] >= core.yMin()
              and box[2] <= core.xMax() and box[3] <= core.yMax())
    if not inside or overlaps(box, core_notch):
        fail(f"macro {name} is not inside the L")
    keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    intruders = [cell for cell in cells if overlaps(corners(cell.getBBox()), keep_out)]
    if intruders:
        fail(f"macro {name}: {len(intruders)} cells inside its keep-out "
             f"(first {plain(intruders[0].getName())})")

# A bank's pins are on its left side in R0 and MX. Each bank must face
# another bank across a channel.
channel = float(settings["BANK_CHANNEL"])
banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
for bank in banks:
    box = corners(bank.getBBox())
    pins_left = bank.getOrient() in ("R0", "MX")
    partners = []
    for other in banks:
        if other is bank:
            continue
        facing = corners(other.getBBox())
        gap = um(box[0] - facing[2]) if pins_left else um(facing[0] - box[2])
        same_rows = facing[1] < box[3] and box[1] < facing[3]
        other_left = other.getOrient() in ("R0", "MX")
        if same_rows and other_left != pins_left and abs(gap - channel) <= 1.0:
            partners.append(other)
    if not partners:
        fail(f"bank {plain(bank.getName())} ({bank.getOrient()}) faces no bank across a "
             f"{channel:g} um channel")

# PORT GROUPS
# Each group: patterns, the edges it may use, and the span along them.
west = ("west", lambda box: box[0] == die.xMin())
south = ("south", lambda box: box[1] == die.yMin())
notch_west = ("notch west", lambda box: box[2] == corner and box[1] >= corner)
notch_south = ("notch south", lambda box: box[3] == corner and box[0] >= corner)
groups = [
    (["prob_*"], [west], lambda box: box[1] >= corner),
    (["ovf_*"], [notch_west, notch_south], lambda box: True),
    (["corr_*"], [south], lambda box: box[2] <= corner),
    (["s_axi_*"], [south], lambda box: box[0] >= corner),
    (["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_*"], [south], lambda box: True),
]
layers = {"west": "M4", "notch west": "M4", "south": "M5", "notch south": "M5"}
grouped = set()
for patterns, edges, span in groups:
    used_edges = set()
    members = [bterm for bterm in block.getBTerms()
               if any(fnmatch.fnmatchcase(plain(bterm.getName()), pattern) for pattern in patterns)]
    if not members:
        fail(f"no ports match {' '.join(patterns)}")
    for bterm in members:
        grouped.add(bterm.getName())
        boxes = [corners(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        layer_names = [box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {plain(bterm.getName())} has no pin")
            continue
        edge = next((edge for edge in edges if edge[1](boxes[0])), None)
        if edge is None or not span(boxes[0]):
            fail(f"port {plain(bterm.getName())} is not on the {' or '.join(e[0] for e in edges)} edge "
                 f"where its group belongs")
            continue
        used_edges.add(edge[0])
        if layer_names[0] != layers[edge[0]]:
            fail(f"port {plain(bterm.getName())} is on {layer_names[0]}, not {layers[edge[0]]}")
    if len(edges) > 1 and len(used_edges) != len(edges):
        fail(f"ports {' '.join(patterns)} use only {sorted(used_edges)}")
for bterm in block.getBTerms():
    if bterm.getName() not in grouped and bterm.getSigType() not in ("POWER", "GROUND"):
        fail(f"port {plain(bterm.getName())} belongs to no port group")

# SCAN CHAINS
def masters(net, prefix, pin):
    return [iterm for iterm in net.getITerms()
            if iterm.getInst().getMaster().getName().startswith(prefix) and iterm.getMTerm().getName() == pin]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def clock_registers(port_name):
    found = set()
    port = block.findBTerm(port_name)
    pending = [port.getNet()] if port is not None and port.getNet() is not None else []
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "CLK":
                found.add(inst.getName())
            elif master.startswith(("ICG", "BUF", "INV", "CKINV", "HB")) and output_net(inst) is not None:
                if not master.startswith("ICG") or iterm.getMTerm().getName() == "CLK":
                    pending.append(output_net(inst))
    return found


def find_port(name, index):
    return block.findBTerm(f"{name}[{index}]") or block.findBTerm(f"{name}\\[{index}\\]")


def follow(net, end_port, visited):
    # From a net, find the next scan flop through buffers and inverters, or
    # reach the chain's scan output. Returns (flop or None, reached end).
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getId() in visited:
            continue
        visited.add(current.getId())
        if end_port in list(current.getBTerms()):
            return None, True
        loads = masters(current, "SDFH", "SI")
        if len(loads) > 1:
            raise ValueError(f"net {plain(current.getName())} feeds {len(loads)} scan inputs")
        if loads:
            return loads[0].getInst(), False
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
                following = output_net(iterm.getInst())
                if following is not None:
                    pending.append(following)
    return None, False


chain_count = int(settings["SCAN_CHAINS"])
sync_patterns = settings["SYNC_PATTERN"].split()
core_flops = clock_registers("clk")
axi_flops = clock_registers("axi_clk")
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
stitched = set()
for index in range(chain_count):
    scan_in = find_port("scan_in", index)
    scan_out = find_port("scan_out", index)
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        fail(f"chain {index}: no scan_in[{index}] or scan_out[{index}] port")
        continue
    members = []
    visited = set()
    net = scan_in.getNet()
    ended = False
    try:
        while True:
            flop, ended = follow(net, scan_out, visited)
            if flop is None:
                break
            members.append(flop.getName())
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
    except ValueError as error:
        fail(f"chain {index}: {error}")
        continue
    if not ended or not members:
        fail(f"chain {index}: scan_in[{index}] does not reach scan_out[{index}] through scan flops")
        continue
    domains = {"clk" if name in core_flops else "axi_clk" if name in axi_flops else "none"
               for name in members}
    if len(domains) != 1 or "none" in domains:
        fail(f"chain {index} mixes clock domains {sorted(domains)}")
    if any(fnmatch.fnmatchcase(name, pattern) for name in members for pattern in sync_patterns):
        fail(f"chain {index} contains a reset synchronizer flop")
    if stitched & set(members):
        fail(f"chain {index} shares flops with another chain")
    stitched |= set(members)
    print(f"chain {index}: {len(members)} flops on {'/'.join(sorted(domains))}")
if stitched != scan_flops:
    fail(f"{len(scan_flops - stitched)} scan flops are on no chain")

# ROUTING LAYERS
routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
allowed = routing_layers[routing_layers.index("M1"):routing_layers.index("M7") + 1]
for name in ("MIN_SIGNAL_LAYER", "MAX_SIGNAL_LAYER"):
    if settings[name] not in allowed:
        fail(f"{name} = {settings[name]} is outside M1 to M7")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() not in allowed \
                    and bterm.getSigType() not in ("POWER", "GROUND"):
                fail(f"signal pin {plain(bterm.getName())} on {box.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for kind, layer, _ in wire_items(net.getWire()):
        if kind == "wire" and layer not in allowed:
            fail(f"signal wire of {plain(net.getName())} on {layer}")
            break

verdict()
