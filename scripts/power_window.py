#!/usr/bin/env python3
import json
import sys


def fail(message):
    print(f"power_window: FAIL {message}")
    sys.exit(1)


def cell_power(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        figures = power["figures"]
        total = figures["power_mw"]["value"]
        macros = figures["macro_power_mw"]["value"]
        window = figures["workload_ns"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{folder}: no power figures ({error})")
    if power.get("status") != "pass":
        fail(f"{folder}: the power check did not pass")
    return total - macros, window


def main():
    if len(sys.argv) != 3:
        fail("usage: power_window.py SIGNOFF_FOLDER SECOND_FOLDER")
    full, full_ns = cell_power(sys.argv[1])
    other, other_ns = cell_power(sys.argv[2])
    if full <= 0 or other <= 0:
        fail(f"standard-cell power {full:.3f} and {other:.3f} mW")
    print(f"{'Window':<10} {'Length (ns)':>12} {'Standard cells (mW)':>20}")
    print(f"{'sign-off':<10} {full_ns:>12.1f} {full:>20.3f}")
    print(f"{'second':<10} {other_ns:>12.1f} {other:>20.3f}")
    print(f"difference {100.0 * (other - full) / full:+.2f}%")


if __name__ == "__main__":
    main()
