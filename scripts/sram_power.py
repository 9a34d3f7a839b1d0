#!/usr/bin/env python3
# Usage: scripts/sram_power.py, with FLOW_HOME set to the installed flow
import os
import re
import sys
import tomllib

MACROS = [("fakeram_256x64", 8), ("fakeram7_64x256", 1)]
CLOCK_GHZ = 1.0
WRITE_ENABLE = "we_in"
LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "campion_mwpm.limits.toml")
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def fail(message):
    print(f"sram_power: FAIL {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY READER
# Groups, simple attributes (name : value) and complex attributes
# (name (args)). The SRAM views leave out the semicolon after their values
# tables, so it is optional.
def parse_liberty(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        name = take()
        if name == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced closing brace")
            stack.pop()
            continue
        if name == ";":
            continue
        mark = take()
        if mark == ":":
            stack[-1].attributes[name] = take().strip('"')
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif mark == "(":
            args = []
            while (token := take()) != ")":
                if token != ",":
                    args.append(token.strip('"'))
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes[name] = args
        else:
            fail(f"{path}: cannot parse near '{name} {mark}'")
    if len(stack) != 1:
        fail(f"{path}: a group is not closed at the end of the file")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


# UNITS
def unit_scale(path, text, symbol):
    match = re.fullmatch(rf"\s*([0-9.]+)\s*([fpnum]?){symbol}\s*", text)
    if not match:
        fail(f"{path}: cannot read the unit '{text}'")
    return float(match.group(1)) * PREFIXES[match.group(2)]


def library_units(path, library):
    for name in ("leakage_power_unit", "voltage_unit", "capacitive_load_unit"):
        if name not in library.attributes:
            fail(f"{path}: no {name}")
    leakage = unit_scale(path, library.attributes["leakage_power_unit"], "W")
    volt = unit_scale(path, library.attributes["voltage_unit"], "V")
    cap_args = library.attributes["capacitive_load_unit"]
    if len(cap_args) != 2:
        fail(f"{path}: cannot read capacitive_load_unit {cap_args}")
    cap = unit_scale(path, cap_args[0] + cap_args[1].lower(), "f")
    # Internal power tables are energies in capacitance times voltage squared.
    return leakage, cap * volt * volt


# TABLES
# The largest entry is taken, so that the figure bounds every input slew.
# In these views each table holds one value at both slews.
def table_maximum(path, table, where):
    values = table.attributes.get("values")
    if not values:
        fail(f"{path}: {where} has no values")
    try:
        numbers = [float(value) for row in values for value in row.split(",")]
    except ValueError:
        fail(f"{path}: {where} has values that are not numbers: {values}")
    return max(numbers)


def power_state(path, group, where):
    when = re.sub(r"[\s()]", "", group.attributes.get("when", ""))
    if when == "":
        return {"read", "write"}
    if when == WRITE_ENABLE:
        return {"write"}
    if when == "!" + WRITE_ENABLE:
        return {"read"}
    fail(f"{path}: {where} has a condition '{when}' that is neither read nor write")


def edge_energies(path, group, where):
    energies = []
    for edge in ("rise_power", "fall_power"):
        tables = group.children(edge)
        if len(tables) != 1:
            fail(f"{path}: {where} has {len(tables)} {edge} tables, expected one")
        energies.append(table_maximum(path, tables[0], f"{where} {edge}"))
    return energies


# MACRO FIGURES
def macro_power(path, name):
    library = parse_liberty(path)
    leakage_scale, energy_scale = library_units(path, library)
    cells = [cell for cell in library.children("cell") if cell.args == [name]]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {name}, expected one")
    cell = cells[0]

    leakages = [float(group.attributes["value"]) for group in cell.children("leakage_power")
                if "value" in group.attributes]
    if "cell_leakage_power" in cell.attributes:
        leakages.append(float(cell.attributes["cell_leakage_power"]))
    if not leakages:
        fail(f"{path}: {name} has no leakage power")
    leakage_mw = max(leakages) * leakage_scale * 1e3

    widths = {group.args[0]: int(group.attributes.get("bit_width", 0)) for group in library.children("type")}
    clock_energy = {"read": 0.0, "write": 0.0}
    clock_pins = []
    signal_energy = 0.0
    for pin in cell.children("pin") + cell.children("bus"):
        pin_name = pin.args[0]
        width = 1
        if pin.kind == "bus":
            width = widths.get(pin.attributes.get("bus_type"), 0)
            if width < 1:
                fail(f"{path}: bus {pin_name} has no width")
        groups = pin.children("internal_power")
        if pin.attributes.get("clock") == "true":
            # The clock pin switches both ways in every cycle, so one access
            # costs its rise and its fall energy.
            clock_pins.append(pin_name)
            if not groups:
                fail(f"{path}: clock pin {pin_name} has no internal power")
            for group in groups:
                total = sum(edge_energies(path, group, f"pin {pin_name}"))
                for state in power_state(path, group, f"pin {pin_name}"):
                    clock_energy[state] = max(clock_energy[state], total)
        elif groups:
            bit = max(max(edge_energies(path, group, f"pin {pin_name}")) for group in groups)
            signal_energy += bit * width
    if len(clock_pins) != 1:
        fail(f"{path}: {name} has clock pins {clock_pins}, expected one")
    for state, energy in clock_energy.items():
        if energy == 0.0:
            fail(f"{path}: {name} gives no clock energy for a {state}")

    read_pj = clock_energy["read"] * energy_scale * 1e12
    write_pj = clock_energy["write"] * energy_scale * 1e12
    signal_pj = signal_energy * energy_scale * 1e12
    worst_mw = (max(read_pj, write_pj) + signal_pj) * CLOCK_GHZ + leakage_mw
    conditions = library.attributes.get("default_operating_conditions", "unknown")
    return {"leakage_mw": leakage_mw, "read_pj": read_pj, "write_pj": write_pj, "signal_pj": signal_pj,
            "worst_mw": worst_mw, "conditions": conditions}


# BUDGETS
def budgets():
    if not os.path.isfile(LIMITS):
        fail(f"cannot read {LIMITS}")
    with open(LIMITS, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{LIMITS}: {error}")
    found = limits.get("power", {}).get("macro_mw")
    if not found:
        fail(f"{LIMITS} has no [power.macro_mw] table")
    return found


flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
library_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
budget = budgets()

figures = {}
for name, count in MACROS:
    if name not in budget:
        fail(f"{LIMITS} gives no budget for {name}")
    figures[name] = macro_power(os.path.join(library_dir, f"{name}.lib"), name)

print(f"SRAM power at {CLOCK_GHZ:.1f} GHz, one access and one toggle of every signal pin in each cycle")
print(f"{'macro':<17} {'count':>5} {'view':<12} {'leakage':>8} {'read':>7} {'write':>7} {'pins':>7} "
      f"{'worst':>7} {'budget':>7}")
print(f"{'':<17} {'':>5} {'':<12} {'(mW)':>8} {'(pJ)':>7} {'(pJ)':>7} {'(pJ)':>7} {'(mW)':>7} {'(mW)':>7}")
for name, count in MACROS:
    macro = figures[name]
    print(f"{name:<17} {count:>5} {macro['conditions']:<12} {macro['leakage_mw']:>8.3f} "
          f"{macro['read_pj']:>7.3f} {macro['write_pj']:>7.3f} {macro['signal_pj']:>7.3f} "
          f"{macro['worst_mw']:>7.3f} {budget[name]:>7.1f}")
total_worst = sum(count * figures[name]["worst_mw"] for name, count in MACROS)
total_budget = sum(count * budget[name] for name, count in MACROS)
print(f"{'all macros':<17} {sum(count for _, count in MACROS):>5} {'':<12} {'':>8} {'':>7} {'':>7} {'':>7} "
      f"{total_worst:>7.2f} {total_budget:>7.1f}")
