# Run as: openroad -python -exit scripts/pin_table.py write DATABASE.odb TABLE.csv
#     or: python3 scripts/pin_table.py compare FROZEN.csv ECO.csv
import csv
import fnmatch
import os
import sys

COLUMNS = ["pin", "direction", "group", "edge", "order", "layer", "x_um", "y_um"]

# Port groups, first match wins
GROUPS = [
    ("prob", ["prob_*"]),
    ("ovf", ["ovf_*"]),
    ("corr", ["corr_*"]),
    ("s_axi", ["s_axi_*"]),
    ("scan", ["scan_*"]),
    ("clk", ["clk"]),
    ("axi_clk", ["axi_clk"]),
    ("reset", ["rst_n", "axi_rst_n"]),
]


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


def write_table(database_path, table_path):
    import odb

    if not os.path.isfile(database_path):
        fail(f"cannot read {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"no design in {database_path}")
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # The notch is the placement blockage in the die's north-east corner.
    notch = [blockage.getBBox() for blockage in block.getBlockages()
             if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
    if len(notch) != 1:
        fail(f"{len(notch)} blockages in the north-east corner of the die, expected the notch alone")
    corner_x, corner_y = notch[0].xMin(), notch[0].yMin()

    # Edges, each with the coordinate that orders its pins
    edges = [
        ("W", lambda box: box.xMin() == die.xMin(), "y"),
        ("S", lambda box: box.yMin() == die.yMin(), "x"),
        ("E", lambda box: box.xMax() == die.xMax(), "y"),
        ("N", lambda box: box.yMax() == die.yMax(), "x"),
        ("notch W", lambda box: box.xMax() == corner_x and box.yMin() >= corner_y, "y"),
        ("notch S", lambda box: box.yMax() == corner_y and box.xMin() >= corner_x, "x"),
    ]

    # Supply ports have no pin order and are left out.
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName().replace("\\", "")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"port {name} has {len(boxes)} pin shapes, expected one")
        box = boxes[0]
        edge = next((edge for edge in edges if edge[1](box)), None)
        if edge is None:
            fail(f"port {name} is on no edge of the die or the notch")
        group = group_of(name)
        if group is None:
            fail(f"port {name} belongs to no port group")
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        rows.append({"pin": name, "direction": bterm.getIoType().lower(), "group": group, "edge": edge[0],
                     "layer": box.getTechLayer().getName(), "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
                     "along": y if edge[2] == "y" else x})
    if not rows:
        fail(f"no signal port in {database_path}")

    # Order along each edge, west to east and south to north
    for edge in edges:
        on_edge = sorted((row for row in rows if row["edge"] == edge[0]), key=lambda row: row["along"])
        for index, row in enumerate(on_edge, 1):
            row["order"] = index
    rows.sort(key=lambda row: ([edge[0] for edge in edges].index(row["edge"]), row["order"]))
    with open(table_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    counts = {edge[0]: sum(row["edge"] == edge[0] for row in rows) for edge in edges}
    print(f"pin_table: {len(rows)} pins to {table_path}: "
          + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count))


def read_table(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = {}
        for row in reader:
            if None in row.values() or row["pin"] in rows:
                fail(f"{path}: unparsed or repeated row {row}")
            rows[row["pin"]] = row
    if not rows:
        fail(f"{path} lists no pin")
    return rows


def compare_tables(first_path, second_path):
    first = read_table(first_path)
    second = read_table(second_path)
    differences = 0
    for pin in sorted(first.keys() | second.keys()):
        if pin not in second or pin not in first:
            print(f"FAIL pin {pin} is only in {first_path if pin not in second else second_path}")
            differences += 1
            continue
        changed = [column for column in COLUMNS if first[pin][column] != second[pin][column]]
        if changed:
            print(f"FAIL pin {pin}: " + ", ".join(
                f"{column} {first[pin][column]} against {second[pin][column]}" for column in changed))
            differences += 1
    if differences:
        print(f"pin_table: {differences} of {len(first)} pins differ")
        sys.exit(1)
    print(f"pin_table: PASS, {len(first)} pins equal")


if len(sys.argv) == 4 and sys.argv[1] == "write":
    write_table(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 4 and sys.argv[1] == "compare":
    compare_tables(sys.argv[2], sys.argv[3])
else:
    fail("usage: pin_table.py write DATABASE.odb TABLE.csv | compare FIRST.csv SECOND.csv")
