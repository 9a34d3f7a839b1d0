#!/usr/bin/env python3
import argparse
import os
import sys
from decimal import Decimal
from fractions import Fraction


def fail(message):
    print(f"abstract_lef: FAIL {message}")
    sys.exit(1)


def setting(value, name):
    if value is None:
        value = os.environ.get(name)
    if value is None:
        fail(f"no {name} given")
    return Fraction(value)


def micron_text(value):
    text = format((Decimal(value.numerator) / Decimal(value.denominator)).normalize(), "f")
    return "0" if text == "-0" else text


def numbers(words):
    if words and words[0] == "MASK":
        words = words[2:]
    try:
        return [Fraction(word) for word in words]
    except ValueError:
        return None


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("source", help="abstract from write_abstract_lef")
parser.add_argument("target", help="abstract with the notch cut out of its obstructions")
parser.add_argument("--notch-corner", help="um from the die origin (default: NOTCH_CORNER)")
parser.add_argument("--die-side", help="um (default: DIE_SIDE)")
arguments = parser.parse_args()
corner = setting(arguments.notch_corner, "NOTCH_CORNER")
side = setting(arguments.die_side, "DIE_SIDE")
if not 0 < corner < side:
    fail(f"notch corner {micron_text(corner)} um is not inside the die side {micron_text(side)} um")
if not os.path.isfile(arguments.source):
    fail(f"cannot read {arguments.source}")

# OBSTRUCTIONS
# The rectangles that reach into the north-east quarter are cut into their
# parts south of the notch and west of it. Every other line is copied, and a
# pin shape in the notch stops the script, because pins must stay as
# written.
output = []
macros = 0
size_seen = False
section = None
pending_layer = None
cut = 0
kept = 0
with open(arguments.source) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            output.append(line)
            continue
        keyword = words[0]

        if section is None:
            if keyword == "MACRO":
                macros += 1
                section = "macro"
            output.append(line)
            continue

        if section == "macro":
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY" or numbers([words[1], words[3]]) != [side, side]:
                    fail(f"line {number}: {line.strip()} is not the {micron_text(side)} um square")
                size_seen = True
            elif keyword == "PIN":
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END":
                section = None
            output.append(line)
            continue

        if section == "pin":
            if keyword in ("RECT", "POLYGON"):
                values = numbers(words[1:-1])
                if not values or len(values) % 2 or words[-1] != ";":
                    fail(f"line {number}: cannot read {line.strip()}")
                if max(values[0::2]) > corner and max(values[1::2]) > corner:
                    fail(f"line {number}: pin shape in the notch: {line.strip()}")
            elif keyword == "END" and len(words) == 2:
                section = "macro"
            output.append(line)
            continue

        # Inside OBS
        if keyword == "END":
            pending_layer = None
            section = "macro"
            output.append(line)
            continue
        if keyword == "LAYER":
            pending_layer = line
            continue
        if keyword not in ("RECT", "POLYGON") or words[-1] != ";":
            fail(f"line {number}: cannot read {line.strip()} in OBS")
        values = numbers(words[1:-1])
        if not values or len(values) % 2 or (keyword == "RECT" and len(values) != 4):
            fail(f"line {number}: cannot read {line.strip()} in OBS")
        xs, ys = values[0::2], values[1::2]
        if max(xs) <= corner or max(ys) <= corner:
            shapes = [line]
            kept += 1
        elif keyword == "POLYGON":
            fail(f"line {number}: obstruction polygon reaches into the notch: {line.strip()}")
        else:
            x1, x2 = min(xs), max(xs)
            y1, y2 = min(ys), max(ys)
            indent = line[:len(line) - len(line.lstrip())]
            mask = " ".join(words[1:3]) + " " if words[1] == "MASK" else ""
            pieces = [(x1, y1, x2, min(y2, corner)), (x1, max(y1, corner), min(x2, corner), y2)]
            shapes = [f"{indent}RECT  {mask}{' '.join(micron_text(value) for value in piece)} ;\n"
                      for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]
            cut += 1
        if shapes and pending_layer is not None:
            output.append(pending_layer)
            pending_layer = None
        output.extend(shapes)

if macros != 1:
    fail(f"{macros} MACRO sections in {arguments.source}, expected one")
if not size_seen:
    fail(f"no SIZE in {arguments.source}")
if cut + kept == 0:
    fail(f"no obstruction in {arguments.source}")

with open(arguments.target + ".tmp", "w") as handle:
    handle.writelines(output)
os.replace(arguments.target + ".tmp", arguments.target)
print(f"abstract_lef: {cut} obstructions cut at the notch corner ({micron_text(corner)}, {micron_text(corner)}), "
      f"{kept} kept as written")
