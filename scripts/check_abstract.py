#!/usr/bin/env python3
import argparse
import os
import sys
from decimal import Decimal
from fractions import Fraction

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"check_abstract: FAIL {message}")
    sys.exit(1)


def micron_text(value):
    text = format((Decimal(value.numerator) / Decimal(value.denominator)).normalize(), "f")
    return "0" if text == "-0" else text


def box_text(box):
    return " ".join(micron_text(value) for value in box)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract of the block")
parser.add_argument("notch_corner", help="um from the die origin")
parser.add_argument("die_side", help="um")
parser.add_argument("--layers", nargs="+", default=[f"M{index}" for index in range(1, 10)],
                    help="layers whose obstructions must cover the L even without a shape (default: M1 to M9)")
parser.add_argument("--macro", help="name the MACRO must have")
arguments = parser.parse_args()
try:
    corner = Fraction(arguments.notch_corner)
    side = Fraction(arguments.die_side)
except ValueError:
    stop(f"notch corner {arguments.notch_corner} or die side {arguments.die_side} is not a number")
if not 0 < corner < side:
    stop(f"notch corner {arguments.notch_corner} um is not inside the die side {arguments.die_side} um")
if not os.path.isfile(arguments.lef):
    stop(f"cannot read {arguments.lef}")


# READING
# Every line inside the MACRO must be one of the statements below. A shape
# statement may run over several lines up to its semicolon.
MACRO_KEYWORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                "MUSTJOIN", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


def statements(path):
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    index = 0
    while index < len(lines):
        number, line = lines[index]
        index += 1
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        while words[0] in ("RECT", "POLYGON") and words[-1] != ";" and index < len(lines):
            words += lines[index][1].split("#", 1)[0].replace(";", " ; ").split()
            index += 1
        yield number, words


def coordinates(words):
    if words[:1] == ["MASK"]:
        words = words[2:]
    try:
        return [Fraction(word) for word in words]
    except ValueError:
        return None


def polygon_boxes(points):
    # A Manhattan polygon is cut on the grid of its own coordinates, and a
    # cell belongs to it when its centre lies inside (even-odd rule).
    edges = list(zip(points, points[1:] + points[:1]))
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        return None
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    boxes = []
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            crossings = sum(1 for a, b in edges
                            if a[0] == b[0] and a[0] > cx and min(a[1], b[1]) < cy < max(a[1], b[1]))
            if crossings % 2:
                boxes.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    return boxes


macros = []
size = None
origin = None
pins = []
obstruction_sections = 0
shapes = []  # (owner, layer, statement, boxes)
section = "top"
pin = None
layer = None
for number, words in statements(arguments.lef):
    keyword = words[0]
    where = f"line {number}: {' '.join(words)}"

    if section == "top":
        if keyword in HEADER_KEYWORDS and words[-1] == ";":
            continue
        if words == ["UNITS"]:
            section = "units"
        elif keyword == "MACRO" and len(words) == 2:
            macros.append(words[1])
            section = "macro"
        elif words == ["END", "LIBRARY"]:
            section = "done"
        else:
            fail(f"unparsed {where}")
        continue

    if section == "units":
        if words == ["END", "UNITS"]:
            section = "top"
        elif words[-1] != ";":
            fail(f"unparsed {where}")
        continue

    if section == "done":
        fail(f"unparsed {where} after END LIBRARY")
        continue

    if section == "macro":
        if keyword in MACRO_KEYWORDS and words[-1] == ";":
            values = coordinates(words[1:-1]) if keyword == "ORIGIN" else None
            if keyword == "SIZE":
                values = coordinates([words[1], words[3]]) if len(words) == 5 and words[2] == "BY" else None
                if values is None:
                    fail(f"unparsed {where}")
                size = values
            elif keyword == "ORIGIN":
                if values is None or len(values) != 2:
                    fail(f"unparsed {where}")
                origin = values
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            pins.append(pin)
            section = "pin"
        elif words == ["OBS"]:
            obstruction_sections += 1
            layer = None
            section = "obs"
        elif words == ["END", macros[-1]]:
            section = "top"
        else:
            fail(f"unparsed {where}")
        continue

    if section == "pin":
        if keyword in PIN_KEYWORDS and words[-1] == ";":
            continue
        if words == ["PORT"]:
            layer = None
            section = "port"
        elif words == ["END", pin]:
            section = "macro"
        else:
            fail(f"unparsed {where}")
        continue

    # Shapes of a PORT or of the OBS
    if words == ["END"]:
        section = "pin" if section == "port" else "macro"
        continue
    if keyword == "CLASS" and section == "port" and words[-1] == ";":
        continue
    if keyword == "LAYER" and len(words) >= 3 and words[-1] == ";":
        layer = words[1]
        continue
    owner = f"PIN {pin}" if section == "port" else "OBS"
    values = coordinates(words[1:-1]) if keyword in ("RECT", "POLYGON") and words[-1] == ";" else None
    if layer is None or values is None:
        fail(f"unparsed {where}")
        continue
    if keyword == "RECT" and len(values) == 4:
        x1, y1, x2, y2 = values
        boxes = [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    elif keyword == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
        boxes = polygon_boxes(list(zip(values[0::2], values[1::2])))
        if boxes is None:
            fail(f"{owner} LAYER {layer} {' '.join(words[:-1])}: polygon with an edge that is not Manhattan")
            continue
    else:
        fail(f"unparsed {where}")
        continue
    shapes.append((owner, layer, " ".join(words[:-1]), boxes))

# OUTLINE
if not macros:
    stop(f"no MACRO in {arguments.lef}")
if len(macros) > 1:
    fail(f"{len(macros)} MACROs ({' '.join(macros)}), expected one")
if arguments.macro and macros[0] != arguments.macro:
    fail(f"MACRO {macros[0]}, expected {arguments.macro}")
if section not in ("top", "done"):
    fail(f"file ends inside the {section} section of MACRO {macros[-1]}")
if size is None:
    fail("no SIZE")
elif size != [side, side]:
    fail(f"SIZE {micron_text(size[0])} BY {micron_text(size[1])}, expected {arguments.die_side} BY {arguments.die_side}")
if origin is not None and origin != [0, 0]:
    fail(f"ORIGIN {box_text(origin)}, expected 0 0")
if not pins:
    fail("no PIN")
if obstruction_sections != 1:
    fail(f"{obstruction_sections} OBS sections, expected one")

# NOTCH
# The notch interior is x > corner and y > corner up to the die side. A
# shape that only touches its edges, as the overflow pins do, is allowed.
for owner, layer, statement, boxes in shapes:
    if any(x1 < 0 or y1 < 0 or x2 > side or y2 > side for x1, y1, x2, y2 in boxes):
        fail(f"{owner} LAYER {layer} {statement}: outside the die")
    if any(x2 > corner and y2 > corner and x1 < side and y1 < side for x1, y1, x2, y2 in boxes):
        fail(f"{owner} LAYER {layer} {statement}: in the notch")

# COVERAGE OF THE L
# Coordinates are compressed to the edges of the layer's obstructions, and
# a 2-D difference array counts the obstructions over each cell exactly.
used = sorted({layer for _, layer, _, _ in shapes} | set(arguments.layers))
for name in used:
    boxes = [box for owner, layer, _, shape_boxes in shapes if owner == "OBS" and layer == name
             for box in shape_boxes]
    clipped = [(max(x1, 0), max(y1, 0), min(x2, side), min(y2, side)) for x1, y1, x2, y2 in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({0, corner, side} | {box[0] for box in clipped} | {box[2] for box in clipped})
    ys = sorted({0, corner, side} | {box[1] for box in clipped} | {box[3] for box in clipped})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: j for j, y in enumerate(ys)}
    count = [[0] * len(ys) for _ in xs]
    for x1, y1, x2, y2 in clipped:
        count[x_index[x1]][y_index[y1]] += 1
        count[x_index[x2]][y_index[y1]] -= 1
        count[x_index[x1]][y_index[y2]] -= 1
        count[x_index[x2]][y_index[y2]] += 1
    for i in range(len(xs)):
        for j in range(len(ys)):
            count[i][j] += (count[i - 1][j] if i else 0) + (count[i][j - 1] if j else 0) \
                - (count[i - 1][j - 1] if i and j else 0)
    gaps = []
    for j in range(len(ys) - 1):
        for i in range(len(xs) - 1):
            if count[i][j] or (xs[i] >= corner and ys[j] >= corner):
                continue
            if gaps and gaps[-1][2] == xs[i] and gaps[-1][1] == ys[j]:
                gaps[-1] = (gaps[-1][0], ys[j], xs[i + 1], ys[j + 1])
            else:
                gaps.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    if gaps:
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in gaps)
        fail(f"OBS LAYER {name}: {micron_text(area)} um2 of the L not covered "
             f"({len(gaps)} {'gap' if len(gaps) == 1 else 'gaps'}, first at RECT {box_text(gaps[0])})")

# VERDICT
if problems:
    print(f"check_abstract: {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {arguments.lef}")
    sys.exit(1)
pin_shapes = sum(1 for owner, _, _, _ in shapes if owner != "OBS")
obstruction_shapes = len(shapes) - pin_shapes
print(f"check_abstract: PASS MACRO {macros[0]} SIZE {arguments.die_side} BY {arguments.die_side}, "
      f"{len(pins)} pins with {pin_shapes} shapes, {obstruction_shapes} obstruction shapes covering the L "
      f"on {len(used)} layers, no shape in the notch")
