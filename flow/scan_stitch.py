# Run as: openroad -python -exit flow/scan_stitch.py IN.odb OUT.odb CHAINS.txt
import os
import sys

import odb

source, target, chain_file = sys.argv[1:4]
chain_count = int(os.environ.get("SCAN_CHAINS", "16"))

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def find_port(name, index):
    # Bus bits are named either name[i] or, from an escaped netlist, name\[i\].
    return block.findBTerm(f"{name}[{index}]") or block.findBTerm(f"{name}\\[{index}\\]")


def master_name(inst):
    return inst.getMaster().getName()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# CLOCK DOMAINS
# Walk each clock port through buffers, inverters and clock gates down to
# the register clock pins.
def registers_on(port_name):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        raise SystemExit(f"no clock port {port_name}")
    found = set()
    pending = [port.getNet()]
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
            name = master_name(inst)
            pin = iterm.getMTerm().getName()
            if name.startswith("SDFH") and pin == "CLK":
                found.add(inst.getName())
            elif name.startswith("ICG") and pin == "CLK" or name.startswith(("BUF", "INV", "CKINV", "HB")):
                following = output_net(inst)
                if following is not None:
                    pending.append(following)
    return found


flops = {inst.getName(): inst for inst in block.getInsts() if master_name(inst).startswith("SDFH")}
core_names = registers_on("clk")
axi_names = registers_on("axi_clk")
orphans = set(flops) - core_names - axi_names
if core_names & axi_names or orphans:
    raise SystemExit(f"scan flops on both clocks: {len(core_names & axi_names)}, on neither: {len(orphans)}")

# CHAIN COUNTS
# The axi_clk registers get chains of their own, in proportion to their
# number, so that all chains shift about equally long.
axi_chains = max(1, round(chain_count * len(axi_names) / len(flops)))
core_chains = chain_count - axi_chains


def serpentine(names, chains):
    # Sweep horizontal strips, alternately east and west, then cut the path
    # into equal pieces so that each chain stays in one area.
    die = block.getDieArea()
    strips = 2 * chains
    strip_height = (die.yMax() - die.yMin()) / strips

    # Flops at the same x in one strip are ordered by y and name. Without
    # that the order of a Python set decided, which string hashing changes
    # from one process to the next, so repeated runs stitched differently.
    def key(name):
        x, y = flops[name].getLocation()
        strip = min(int((y - die.yMin()) / strip_height), strips - 1)
        return (strip, x if strip % 2 == 0 else -x, y, name)

    path = sorted(names, key=key)
    pieces = []
    for index in range(chains):
        pieces.append(path[index * len(path) // chains:(index + 1) * len(path) // chains])
    return pieces


chains = serpentine(core_names, core_chains) + serpentine(axi_names, axi_chains)
clocks = ["clk"] * core_chains + ["axi_clk"] * axi_chains

# TIE REMOVAL
# The scan outputs are tied low before insertion. Detach each port and drop
# the tie cells and buffers that then drive nothing.
detached = []
for index in range(chain_count):
    port = find_port("scan_out", index)
    if port is None:
        raise SystemExit(f"no port scan_out[{index}]")
    if port.getNet() is not None:
        detached.append(port.getNet())
        port.disconnect()

removed = 0
while detached:
    net = detached.pop()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() and master_name(inst).startswith(("TIELO", "TIEHI", "BUF")):
            inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
            odb.dbInst.destroy(inst)
            detached.extend(inputs)
            removed += 1
    if not list(net.getITerms()):
        odb.dbNet.destroy(net)

# STITCHING
# SDFH has only QN, so every stage inverts. The chain file records, for each
# position, whether the stored bit is the inverse of the bit at scan_in.
def net_of(iterm, name):
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet.create(block, name))
    return iterm.getNet()


def find_master(name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    raise SystemExit(f"no master {name}")


port_buffer = find_master("BUFx2_ASAP7_75t_R")

lines = ["# chain clock length scan_in scan_out; then position instance inverted"]
for index, members in enumerate(chains):
    if not members:
        raise SystemExit(f"chain {index} is empty")
    scan_in = find_port("scan_in", index)
    if scan_in is None:
        raise SystemExit(f"no port scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet.create(block, f"scan_in_{index}"))
    # Each scan input gets its own port buffer beside the first flop: stitched
    # after the flow's buffer_ports, the ports of r11 met the first flop's SI
    # directly, and sign-off's port-buffer rule failed on scan_in[6] and [9].
    first = flops[members[0]]
    in_buffer = odb.dbInst.create(block, port_buffer, f"scan_in_buffer_{index}")
    in_buffer.setLocation(*first.getLocation())
    in_buffer.setPlacementStatus("PLACED")
    in_buffer.findITerm("A").connect(scan_in.getNet())
    previous = odb.dbNet.create(block, f"scan_in_buffered_{index}")
    in_buffer.findITerm("Y").connect(previous)
    for position, name in enumerate(members):
        flop = flops[name]
        flop.findITerm("SI").connect(previous)
        previous = net_of(flop.findITerm("QN"), f"scan_q_{index}_{position}")
    # Each scan output gets its own port buffer beside the last flop.
    last = flops[members[-1]]
    buffer = odb.dbInst.create(block, port_buffer, f"scan_out_buffer_{index}")
    buffer.setLocation(*last.getLocation())
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(previous)
    output = odb.dbNet.create(block, f"scan_out_{index}")
    buffer.findITerm("Y").connect(output)
    find_port("scan_out", index).connect(output)
    lines.append(f"chain {index} {clocks[index]} {len(members)} scan_in[{index}] scan_out[{index}]")
    for position, name in enumerate(members):
        lines.append(f"  {position} {name} {position % 2}")

with open(chain_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")

lengths = [len(members) for members in chains]
# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Left to repair_design it
# becomes a long chain of buffers, so it gets a tree here instead: the loads
# are split by location into groups of at most tree_fanout, each group gets a
# buffer at its centre, and the buffers are grouped again up to the root.
tree_fanout = 16
tree_buffer = find_master("BUFx4f_ASAP7_75t_L")
enable_net = next(iter(flops.values())).findITerm("SE").getNet()


def split(members):
    if len(members) <= tree_fanout:
        return [members]
    xs = [x for _, x, _ in members]
    ys = [y for _, _, y in members]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(members, key=lambda member: member[axis])
    half = len(ordered) // 2
    return split(ordered[:half]) + split(ordered[half:])


def position(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


level = [(iterm, *position(iterm)) for iterm in enable_net.getITerms() if iterm.isInputSignal()]
depth = 0
buffers = 0
while len(level) > tree_fanout:
    depth += 1
    following = []
    for index, group in enumerate(split(level)):
        x = sum(member[1] for member in group) // len(group)
        y = sum(member[2] for member in group) // len(group)
        buffer = odb.dbInst.create(block, tree_buffer, f"scan_enable_{depth}_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        branch = odb.dbNet.create(block, f"scan_enable_net_{depth}_{index}")
        buffer.findITerm("Y").connect(branch)
        for iterm, _, _ in group:
            iterm.disconnect()
            iterm.connect(branch)
        following.append((buffer.findITerm("A"), x, y))
        buffers += 1
    level = following
for iterm, _, _ in level:
    iterm.disconnect()
    iterm.connect(enable_net)
print(f"scan enable tree: {buffers} buffers in {depth} levels")

block.globalConnect(False, False)
print(f"scan stitch: {len(flops)} flops in {chain_count} chains "
      f"({core_chains} on clk, {axi_chains} on axi_clk), "
      f"lengths {min(lengths)} to {max(lengths)}, {removed} tie cells and buffers removed")
odb.write_db(database, target)
