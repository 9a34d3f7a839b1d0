"""Routed wires of an OpenDB block and net totals of a SPEF file."""
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def wire_items(wire):
    """("wire", layer, box) for each path segment and ("via", cut, None) for each via."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            last = None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if last is not None:
                yield ("wire", decoder.getLayer().getName(),
                       (min(last[0], point[0]), min(last[1], point[1]),
                        max(last[0], point[0]), max(last[1], point[1])))
            last = point
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            yield ("via", "V" + via.getBottomLayer().getName()[1:], None)


def routed_lengths(block):
    """Routed length (um) on each layer and via count on each cut, by net name."""
    dbu = block.getDbUnitsPerMicron()
    geometry = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        lengths = dict.fromkeys(LAYERS + CUTS, 0.0)
        for kind, name, box in wire_items(net.getWire()):
            if name not in lengths:
                continue
            if kind == "via":
                lengths[name] += 1
            else:
                lengths[name] += (box[2] - box[0] + box[3] - box[1]) / dbu
        geometry[net.getName().replace("\\", "")] = lengths
    return geometry


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names, nets = {}, {}
    c_scale = r_scale = None
    net, section = None, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * {"FF": 1.0, "PF": 1e3}[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
            elif key == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net, section = None, None
            elif section == "res" and net is not None and len(fields) == 4:
                nets[net][1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None or not nets:
        raise ValueError(f"{path} has no units or no nets")
    return nets
