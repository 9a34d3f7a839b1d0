#!/usr/bin/env python3
import argparse
import re
import sys

# Which figure of the port's OCV goes into which table of its arcs
TABLES = {
    "setup_rising": (0, ("rise_constraint", "fall_constraint")),
    "setup_falling": (0, ("rise_constraint", "fall_constraint")),
    "hold_rising": (1, ("rise_constraint", "fall_constraint")),
    "hold_falling": (1, ("rise_constraint", "fall_constraint")),
    "rising_edge": (0, ("cell_rise", "cell_fall")),
    "falling_edge": (0, ("cell_rise", "cell_fall")),
}
UNTOUCHED = ("min_clock_tree_path", "max_clock_tree_path")

parser = argparse.ArgumentParser()
parser.add_argument("nominal", help="Liberty from write_timing_model")
parser.add_argument("ocv", help="per port: PORT name direction setup hold, slack lost to the derates in ps")
parser.add_argument("output")
args = parser.parse_args()


def fail(message):
    sys.exit(f"model_ocv: {message}")


# PORT OCV
ocv = {}
with open(args.ocv) as source:
    for number, line in enumerate(source, 1):
        match = re.fullmatch(r"PORT (\S+) (input|output) (untimed|-?\d+\.\d+) (untimed|-?\d+\.\d+)", line.strip())
        if not match:
            fail(f"{args.ocv}:{number}: unparsed line: {line.strip()}")
        name, direction, setup, hold = match.groups()
        ocv[name] = (direction, setup, hold)

with open(args.nominal) as source:
    lines = source.read().splitlines()

# TIMING GROUPS
# Each timing() group is read whole, because its timing_type can follow the
# tables in a hand-written model.
pin = None
pin_depth = None
depth = 0
group_start = None
group_depth = None
changed = {}
used = set()
for number, line in enumerate(lines):
    text = line.strip()
    match = re.fullmatch(r'pin\("([^"]+)"\) \{', text)
    if match and pin is None:
        pin, pin_depth = match.group(1), depth
    elif pin is not None and text.startswith("timing()"):
        group_start, group_depth = number, depth
    depth += line.count("{") - line.count("}")
    if group_start is not None and depth == group_depth:
        body = lines[group_start:number + 1]
        types = [entry.split(":")[1].strip(" ;") for entry in body if entry.strip().startswith("timing_type")]
        if len(types) != 1:
            fail(f"line {group_start + 1}: timing group of {pin} has {len(types)} timing types")
        kind = types[0]
        group_start = None
        if kind in UNTOUCHED:
            continue
        if kind not in TABLES:
            fail(f"{pin}: timing type {kind} has no rule")
        if pin not in ocv:
            fail(f"{pin} has a {kind} arc and no OCV figure")
        index, tables = TABLES[kind]
        figure = ocv[pin][1 + index]
        if figure == "untimed":
            fail(f"{pin} has a {kind} arc but is untimed in flat timing")
        table = None
        in_values = False
        for offset, entry in enumerate(body):
            table_match = re.match(r"\s*(\w+)\(.*\)\s*\{", entry)
            if table_match:
                table = table_match.group(1)
            in_values = in_values or ("values(" in entry and table in tables)
            if in_values:
                changed[number - len(body) + 1 + offset] = float(figure)
                in_values = ");" not in entry
        used.add((pin, index))
    if pin is not None and depth == pin_depth:
        pin = None

# Every timed figure of the flat timing must land on an arc.
for name, (direction, setup, hold) in ocv.items():
    figures = [(0, setup)] if direction == "output" else [(0, setup), (1, hold)]
    for index, figure in figures:
        if figure != "untimed" and (name, index) not in used:
            fail(f"{name} is timed in flat timing ({'setup' if index == 0 else 'hold'}) and has no arc in the model")

# ANNOTATION
for number, shift in changed.items():
    lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + shift:.5f}", lines[number])

with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"model_ocv: {len(used)} arcs of {len({name for name, _ in used})} ports carry the block's OCV, {len(changed)} tables")
