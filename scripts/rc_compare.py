#!/usr/bin/env python3
# Usage: openroad -python -exit scripts/rc_compare.py ROUTED.odb EXTRACTED.spef ESTIMATE.spef SETRC.tcl
import re
import sys

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"rc_compare: FAIL {message}")
    sys.exit(1)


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
        fail(f"{path} has no units or no nets")
    return nets


def kit_rc(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), 0.0)
    return values


if len(sys.argv) != 5:
    fail("usage: rc_compare.py ROUTED.odb EXTRACTED.spef ESTIMATE.spef SETRC.tcl")
routed_path, extracted_path, estimate_path, setrc_path = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, routed_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ROUTED LENGTH AND VIAS BY LAYER
geometry = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(LAYERS + CUTS, 0.0)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            last = None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            layer = decoder.getLayer().getName()
            if last is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            cut = "V" + via.getBottomLayer().getName()[1:]
            if cut in lengths:
                lengths[cut] += 1
    geometry[net.getName().replace("\\", "")] = lengths

extracted = read_spef(extracted_path)
estimate = read_spef(estimate_path)
kit = kit_rc(setrc_path)
common = sorted(set(geometry) & set(extracted) & set(estimate))
if len(common) < 1000:
    fail(f"only {len(common)} nets are in the database and both SPEF files")
print(f"nets compared: {len(common)} (database {len(geometry)}, extracted {len(extracted)}, estimate {len(estimate)})")

# PER-LAYER FIT
# Least squares over every net: extracted C = sum of c(layer) x routed
# length, extracted R = sum of r(layer) x length + r(cut) x vias.
lengths = numpy.array([[geometry[net][layer] for layer in LAYERS] for net in common])
vias = numpy.array([[geometry[net][cut] for cut in CUTS] for net in common])
c_ext = numpy.array([extracted[net][0] for net in common])
r_ext = numpy.array([extracted[net][1] for net in common])
c_est = numpy.array([estimate[net][0] for net in common])
r_est = numpy.array([estimate[net][1] for net in common])
used = [index for index, layer in enumerate(LAYERS) if lengths[:, index].sum() > 1000.0]
c_fit = numpy.linalg.lstsq(lengths[:, used], c_ext, rcond=None)[0]
r_matrix = numpy.hstack([lengths[:, used], vias])
r_fit = numpy.linalg.lstsq(r_matrix, r_ext, rcond=None)[0]

print()
print("Layer  routed um   kit C fF/um  fit C fF/um  ratio   kit R ohm/um  fit R ohm/um  ratio")
for position, index in enumerate(used):
    layer = LAYERS[index]
    kit_r, kit_c = kit[layer][0] * 1e3, kit[layer][1]
    print(f"{layer:5s} {lengths[:, index].sum():11.0f} {kit_c:12.4f} {c_fit[position]:12.4f} {c_fit[position] / kit_c:6.3f}"
          f" {kit_r:13.2f} {r_fit[position]:13.2f} {r_fit[position] / kit_r:6.3f}")
print()
print("Cut   vias      kit R ohm   fit R ohm")
for position, cut in enumerate(CUTS):
    kit_r = kit.get(cut, (0.0, 0.0))[0] * 1e3
    print(f"{cut:4s} {vias[:, position].sum():9.0f} {kit_r:11.2f} {r_fit[len(used) + position]:11.2f}")

# ESTIMATE AGAINST EXTRACTION
print()
print("Net by net, estimate before detailed routing over extraction after it")
for label, est, ext in (("C", c_est, c_ext), ("R", r_est, r_ext)):
    mask = ext > (0.5 if label == "C" else 20.0)
    ratio = est[mask] / ext[mask]
    print(f"{label}: total {est.sum():.4g} over {ext.sum():.4g} = {est.sum() / ext.sum():.3f}; "
          f"median {numpy.median(ratio):.3f}, 10th {numpy.percentile(ratio, 10):.3f}, "
          f"90th {numpy.percentile(ratio, 90):.3f} on {mask.sum()} nets")
long_nets = lengths.sum(axis=1) > 50.0
if long_nets.any():
    print(f"C of nets over 50 um ({long_nets.sum()}): estimate over extraction {c_est[long_nets].sum() / c_ext[long_nets].sum():.3f}")
print("rc_compare: PASS")
