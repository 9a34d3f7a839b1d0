#!/usr/bin/env python3
# Usage: openroad -python -exit scripts/rc_compare.py ROUTED.odb EXTRACTED.spef ESTIMATE.spef SETRC.tcl
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_nets import CUTS, LAYERS, read_spef, routed_lengths  # noqa: E402


def fail(message):
    print(f"rc_compare: FAIL {message}")
    sys.exit(1)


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

# ROUTED LENGTH AND VIAS BY LAYER
geometry = routed_lengths(block)

try:
    extracted = read_spef(extracted_path)
    estimate = read_spef(estimate_path)
except (OSError, ValueError) as error:
    fail(str(error))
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
