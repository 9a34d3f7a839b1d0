#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

# Macros that ship without a layout stay empty cells
ALLOW_EMPTY = re.compile(r"fakeram.*")

BOUNDARY = (100, 0)

# The DEF reader puts port shapes on datatype 251, which the DRC deck does not
# read as metal, so they are copied to the drawing datatype of their layer.
PIN_DATATYPE = 251
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_files", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("DIE_SIDE", "NOTCH_CORNER"))
    return parser.parse_args()


def routing_widths(lef_files):
    """Default wire width in um of each routing layer, from the LEF files."""
    widths = {}
    for lef in lef_files:
        layer = None
        routing = False
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                # A layer block opens with "LAYER name" alone on its line; via
                # and property lines that name a layer go on with more words.
                if len(words) == 2 and words[0] == "LAYER" and layer is None:
                    layer, routing = words[1], False
                elif layer and words[:2] == ["END", layer]:
                    layer = None
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and words and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
    return widths


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA_NAME = re.compile(r"VIA(\d)(\d)")


def explicit_extension_boxes(def_file, widths):
    """Segment boxes of the routed runs that have a point with an explicit
    extension, as the database reads them.

    The database gives each segment of a run its own extension at both ends:
    the point's explicit value, or half the width. KLayout's DEF reader makes
    one path of the run, with extensions at its two ends only, so where the
    router ends a run with a short stub and an extension of 0 after a
    collinear point, as in ( 118560 * ) ( 118557 * 0 ), the half-width end of
    the previous segment (6 nm here) is missing from the GDS. Sign-off found
    six such M2 shapes in r11. These boxes are added on top of the paths."""
    units = 1000.0
    boxes = []
    runs = 0
    in_nets = False
    statement = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            for path in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
                tokens = re.findall(r"\([^)]*\)|\S+", path)
                if not tokens:
                    continue
                layer = tokens[0]
                run = []
                x = y = None

                def close(run, layer):
                    nonlocal runs
                    if len(run) < 2 or not any(ext is not None for _, _, ext in run):
                        return
                    if layer not in widths:
                        raise SystemExit(f"no width for routing layer {layer}")
                    runs += 1
                    half = widths[layer] / 2.0
                    for (x0, y0, e0), (x1, y1, e1) in zip(run, run[1:]):
                        e0 = half if e0 is None else e0
                        e1 = half if e1 is None else e1
                        if y0 == y1:
                            left, right = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                            boxes.append((layer, left, y0 - half, right, y0 + half))
                        elif x0 == x1:
                            bottom, top = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                            boxes.append((layer, x0 - half, bottom, x0 + half, top))
                        else:
                            raise SystemExit(f"diagonal segment on {layer} at {x0} {y0}")

                patch = False
                for token in tokens[1:]:
                    if patch:
                        # The rectangle of a patch, relative to the point
                        # before it: a shape of its own, which KLayout's
                        # reader draws and which ends no segment.
                        patch = False
                        continue
                    if token == "RECT":
                        patch = True
                        continue
                    match = POINT.fullmatch(token)
                    if match:
                        px, py, ext = match.groups()
                        x = x if px == "*" else float(px) / units
                        y = y if py == "*" else float(py) / units
                        run.append((x, y, None if ext is None else float(ext) / units))
                        continue
                    via = VIA_NAME.match(token)
                    if via:
                        close(run, layer)
                        lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                        layer = upper if layer == lower else lower
                        run = [(x, y, None)]
                        continue
                    if token in (";", "+") or token.startswith("+"):
                        break
                    raise SystemExit(f"unexpected token {token!r} in a routed path")
                close(run, layer)
    return runs, boxes


def main():
    args = parse_arguments()

    # LEF paths in the platform's .lyt count from the DEF's folder. Absolute
    # paths are given here, because a missed LEF drops every via with no more
    # than a warning.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # CELL LAYOUTS
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds_files:
        layout.read(gds)

    # PIN SHAPES
    top = layout.cell(top_index)
    copied = 0
    for name, number in METAL_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, 0)
        for shape in top.shapes(pins).each():
            top.shapes(metal).insert(shape)
            copied += 1
    print(f"pin shapes copied to drawing layers: {copied}")

    # SEGMENT ENDS
    runs, boxes = explicit_extension_boxes(args.def_file, routing_widths(args.lef))
    for layer, left, bottom, right, top_edge in boxes:
        metal = layout.layer(METAL_LAYERS[layer], 0)
        top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))
    print(f"runs with an explicit extension: {runs}, segment boxes added: {len(boxes)}")

    # BOUNDARY
    # The die stays the square, and the block's own outline, the square less
    # its north-east notch, goes on the kit's BOUNDARY layer for the chip.
    side, corner = args.outline
    outline = [(0, 0), (side, 0), (side, corner), (corner, corner), (corner, side), (0, side)]
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))

    # TOP CELL ONLY
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            if ALLOW_EMPTY.match(cell.name):
                print(f"no layout for macro {cell.name}, left empty")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1

    vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
    print(f"via cells: {vias}")
    if vias == 0:
        print("ERROR: no via cells, the LEF files were not found")
        errors += 1

    # The library's dates are left at zero, so that one database always
    # streams to the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    final.write(args.out, save)
    print(f"wrote {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
