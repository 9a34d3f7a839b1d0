#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

CLOCK_ARCS = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")

parser = argparse.ArgumentParser()
parser.add_argument("nominal", help="Liberty from write_timing_model")
parser.add_argument("load", type=float, help="the SDC's set_load on the outputs, in the model's capacitance unit")
parser.add_argument("output")
args = parser.parse_args()


def fail(message):
    sys.exit(f"model_anchor: {message}")


def numbers(text, number):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        fail(f"line {number}: unparsed numbers: {text}")


def interpolate(index, values, load):
    slot = max(1, min(len(index) - 1, bisect.bisect_left(index, load)))
    left, right = index[slot - 1], index[slot]
    return values[slot - 1] + (values[slot] - values[slot - 1]) * (load - left) / (right - left)


with open(args.nominal) as source:
    lines = source.read().splitlines()
if not any(re.fullmatch(r"capacitive_load_unit \(1,fF\);", line.strip()) for line in lines):
    fail("the model's capacitance unit is not 1 fF")

# CLOCK-TO-OUTPUT TABLES
# write_timing_model times the outputs with the SDC's load still in the
# reduced parasitics of each output net, so every clock-to-output table
# already holds that load at the pin's own capacitance, and the chip adds
# it again. Each table is moved down by the table's rise over the load, so
# that the pin's capacitance plus the load reads the block's own timing.
pin = capacitance = arc = None
shifts = []
for number, line in enumerate(lines):
    text = line.strip()
    match = re.fullmatch(r'pin\("([^"]+)"\) \{', text)
    if match:
        pin, capacitance, arc = match.group(1), None, None
        continue
    match = re.fullmatch(r"capacitance : (-?[0-9.]+);", text)
    if match and pin is not None:
        capacitance = float(match.group(1))
        continue
    match = re.fullmatch(r"timing_type : (\w+);", text)
    if match:
        arc = match.group(1)
        continue
    match = re.fullmatch(r"(\w+)\(\w+\) \{", text)
    if not match or match.group(1) not in DELAY_TABLES or arc not in CLOCK_ARCS:
        continue
    if capacitance is None:
        fail(f"line {number + 1}: {pin} has a clock-to-output arc and no capacitance")
    index_match = re.fullmatch(r'index_1\("([^"]+)"\);', lines[number + 1].strip())
    values_match = re.fullmatch(r'values\("([^"]+)"\);', lines[number + 2].strip())
    if not index_match or not values_match:
        fail(f"line {number + 1}: {pin} {match.group(1)} is not a table over the load alone")
    index = numbers(index_match.group(1), number + 2)
    values = numbers(values_match.group(1), number + 3)
    if len(index) != len(values) or len(index) < 2 or index != sorted(index):
        fail(f"line {number + 1}: {pin} {match.group(1)} has a malformed table")
    shift = interpolate(index, values, capacitance + args.load) - interpolate(index, values, capacitance)
    moved = ",".join(f"{value - shift:.5f}" for value in values)
    lines[number + 2] = line[: len(line) - len(text)] + "  " + f'values("{moved}");'
    shifts.append(shift)

if not shifts:
    fail("no clock-to-output table found")
with open(args.output, "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"model_anchor: {len(shifts)} clock-to-output tables moved down by {min(shifts):.2f} to {max(shifts):.2f} ps")
