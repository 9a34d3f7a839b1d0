#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True)
parser.add_argument("--shift", type=float, required=True, help="ps")
args = parser.parse_args()

with open(args.liberty) as source:
    lines = source.read().splitlines()

# PIN AND ARC
pin_line = f'pin("{args.pin}") {{'
arc_line = f"timing_type : {args.timing_type};"
depth = 0
pin_depth = None
group = None
arc_lines = []
for number, line in enumerate(lines):
    text = line.strip()
    if pin_depth is None and text == pin_line:
        pin_depth = depth
    elif pin_depth is not None and text.startswith("timing()"):
        group = (number, depth)
    depth += line.count("{") - line.count("}")
    if group is not None and depth == group[1]:
        body = lines[group[0]:number + 1]
        if arc_line in (entry.strip() for entry in body):
            arc_lines = [index for index in range(group[0], number + 1) if "values(" in lines[index]]
        group = None
    if pin_depth is not None and depth == pin_depth:
        break

if not arc_lines:
    sys.exit(f"shift_model_arc: no {args.timing_type} arc on pin {args.pin} in {args.liberty}")

# SHIFTED VALUES
def shifted(match):
    return f"{float(match.group(0)) + args.shift:.5f}"

for index in arc_lines:
    before = lines[index]
    lines[index] = re.sub(r"-?\d+\.\d+", shifted, before)
    print(f"shift_model_arc: {args.pin} {args.timing_type}: {before.strip()} -> {lines[index].strip()}")

with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
