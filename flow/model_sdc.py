#!/usr/bin/env python3
import argparse
import sys

# The chip applies its own port drivers and clock uncertainty. A driver on
# the clock port would also be counted into every arc of the model. The
# derates stay, although write_timing_model leaves them out of every arc,
# because the same session measures the block's OCV with them and adds it
# to the model's arcs.
DROPPED = ("set_driving_cell", "set_clock_uncertainty")

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
args = parser.parse_args()

with open(args.sdc) as source:
    lines = source.read().splitlines()

kept = []
found = {command: 0 for command in DROPPED}
for number, line in enumerate(lines, 1):
    command = line.split()[0] if line.split() else ""
    if command in DROPPED:
        if line.rstrip().endswith("\\"):
            sys.exit(f"model_sdc: {args.sdc}:{number}: {command} continues on the next line")
        found[command] += 1
        continue
    kept.append(line)

missing = [command for command, count in found.items() if count == 0]
if missing:
    sys.exit(f"model_sdc: {args.sdc} has no {' or '.join(missing)}")

with open(args.output, "w") as output:
    output.write("\n".join(kept) + "\n")
for command, count in found.items():
    print(f"model_sdc: {count} {command} dropped")
