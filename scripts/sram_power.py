#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENABLE_PIN = "ce_in"
WRITE_PIN = "we_in"
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# A part that the check counts must match Liberty times the activity to this
# share, or to 1 nW on a part that small.
MATCH_SHARE = 0.02
MATCH_FLOOR_MW = 1e-6


def fail(message):
    print(f"sram_power: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")


def read_toml(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path, "rb") as handle:
        try:
            return tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")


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
def table_values(path, table, where):
    values = table.attributes.get("values")
    if not values:
        fail(f"{path}: {where} has no values")
    try:
        return [float(value) for row in values for value in row.split(",")]
    except ValueError:
        fail(f"{path}: {where} has values that are not numbers: {values}")


def power_condition(path, group, where):
    when = re.sub(r"[\s()]", "", group.attributes.get("when", ""))
    if when in ("", WRITE_PIN, "!" + WRITE_PIN):
        return when
    fail(f"{path}: {where} has a condition '{when}' that is neither read nor write")


def edge_tables(path, group, where):
    found = []
    for edge in ("rise_power", "fall_power"):
        tables = group.children(edge)
        if len(tables) != 1:
            fail(f"{path}: {where} has {len(tables)} {edge} tables, expected one")
        found.append(table_values(path, tables[0], f"{where} {edge}"))
    return found


# MACRO VIEWS
# Each pin keeps its internal power groups as (condition, rise energy, fall
# energy, largest entry) in joules. The rise and fall energies are table means:
# in these views each table holds one value at both slews.
def macro_views(paths, cells):
    views = {}
    for path in paths:
        library = parse_liberty(path)
        leakage_scale, energy_scale = library_units(path, library)
        widths = {group.args[0]: int(group.attributes.get("bit_width", 0)) for group in library.children("type")}
        for cell in library.children("cell"):
            name = cell.args[0]
            if name not in cells:
                continue
            if name in views:
                fail(f"{path}: {name} has a second view")
            if "cell_leakage_power" not in cell.attributes:
                fail(f"{path}: {name} has no cell_leakage_power")
            pins = {}
            clock = None
            for pin in cell.children("pin") + cell.children("bus"):
                pin_name = pin.args[0]
                if pin.attributes.get("direction") != "input":
                    continue
                width = 1
                if pin.kind == "bus":
                    width = widths.get(pin.attributes.get("bus_type"), 0)
                    if width < 1:
                        fail(f"{path}: bus {pin_name} has no width")
                groups = []
                for group in pin.children("internal_power"):
                    where = f"{name} pin {pin_name}"
                    rise, fall = edge_tables(path, group, where)
                    groups.append((power_condition(path, group, where),
                                   sum(rise) / len(rise) * energy_scale, sum(fall) / len(fall) * energy_scale,
                                   max(rise + fall) * energy_scale))
                if pin.attributes.get("clock") == "true":
                    if clock is not None:
                        fail(f"{path}: {name} has a second clock pin {pin_name}")
                    if not groups:
                        fail(f"{path}: clock pin {pin_name} of {name} has no internal power")
                    clock = pin_name
                pins[pin_name] = {"bus": pin.kind == "bus", "width": width, "groups": groups}
            if clock is None:
                fail(f"{path}: {name} has no clock pin")
            for pin_name in (ENABLE_PIN, WRITE_PIN):
                if pin_name not in pins or pins[pin_name]["bus"]:
                    fail(f"{path}: {name} has no input pin {pin_name}")
            conditions = library.attributes.get("default_operating_conditions")
            operating = [group for group in library.children("operating_conditions") if group.args == [conditions]]
            if len(operating) != 1:
                fail(f"{path}: no operating_conditions group for {conditions}")
            views[name] = {"path": path, "clock": clock, "pins": pins,
                           "leakage_w": float(cell.attributes["cell_leakage_power"]) * leakage_scale,
                           "conditions": conditions,
                           "volts": float(operating[0].attributes["voltage"]),
                           "celsius": float(operating[0].attributes["temperature"])}
    for name in cells:
        if name not in views:
            fail(f"no Liberty view of {name} among {', '.join(paths)}")
    return views


# SIGN-OFF FOLDER
def power_check(folder):
    report = read_json(os.path.join(folder, "report.json"))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{folder}/report.json has no power check that ran")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        figure = check.get("figures", {}).get(name)
        if not figure or not isinstance(figure.get("value"), (int, float)):
            fail(f"{folder}/report.json: the power check has no figure {name}")
        figures[name] = float(figure["value"])
    totals = [item for item in check.get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", totals[0].get("text", "")) if totals else None
    if not match:
        fail(f"{folder}/report.json: cannot read the run, mode and corner of the power check")
    figures["run"], figures["mode"], figures["corner"] = match.groups()
    return report.get("name") or os.path.basename(folder), figures


def macro_instances(folder, cells):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(expected)}")
            if fields[1] not in cells:
                continue
            try:
                instances[fields[0]] = {"cell": fields[1], **{key: float(value) for key, value in
                                                              zip(expected[2:], fields[2:])}}
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
    if not instances:
        fail(f"{path} lists no instance of {', '.join(sorted(cells))}")
    return instances


def pin_activity(folder, instances):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    found = {name: {} for name in instances}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot read the activity line")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            instance, _, pin = name.rpartition(".")
            if instance in found:
                found[instance][pin] = (float(match.group(2)), float(match.group(3)))
    return path, found


# PARTS OF ONE MACRO
# A pin's power is each group's mean edge energy times its condition's duty
# and the pin's transitions per second, as the check's timer computes it.
def pin_power_w(view, pin_name, activity, where):
    pin = view["pins"][pin_name]
    bits = [pin_name] if not pin["bus"] else [f"{pin_name}[{bit}]" for bit in range(pin["width"])]
    total = 0.0
    for bit in bits:
        if bit not in activity:
            fail(f"{where}: no activity for pin {bit}")
        density, _ = activity[bit]
        for condition, rise, fall, _ in pin["groups"]:
            duty = 1.0
            if condition:
                duty = activity[WRITE_PIN][1] if condition == WRITE_PIN else 1.0 - activity[WRITE_PIN][1]
            total += (rise + fall) / 2 * duty * density
    return total


def bound_mw(view, cycles_per_second):
    clock = max(rise + fall for _, rise, fall, _ in view["pins"][view["clock"]]["groups"])
    inputs = sum(max(largest for *_, largest in pin["groups"]) * pin["width"]
                 for name, pin in view["pins"].items() if name != view["clock"] and pin["groups"])
    return ((clock + inputs) * cycles_per_second + view["leakage_w"]) * 1e3


def within(value, expected):
    return abs(value - expected) <= max(MATCH_SHARE * abs(expected), MATCH_FLOOR_MW)


def macro_parts(name, figures, view, activity, where):
    where = f"{where} {name}"
    if view["clock"] not in activity:
        fail(f"{where}: no activity for its clock pin {view['clock']}")
    cycles_per_second = activity[view["clock"]][0] / 2
    if cycles_per_second <= 0:
        fail(f"{where}: its clock pin does not toggle")
    clock_mw = pin_power_w(view, view["clock"], activity, where) * 1e3
    enable_mw = sum(pin_power_w(view, pin, activity, where) for pin, data in view["pins"].items()
                    if pin != view["clock"] and not data["bus"] and data["groups"]) * 1e3
    bus_mw = sum(pin_power_w(view, pin, activity, where) for pin, data in view["pins"].items()
                 if data["bus"] and data["groups"]) * 1e3
    counted_mw = figures["internal_w"] * 1e3 - clock_mw
    if within(counted_mw, enable_mw):
        buses_counted = False
    elif within(counted_mw, enable_mw + bus_mw):
        buses_counted = True
    else:
        fail(f"{where}: internal power {figures['internal_w'] * 1e3:.6f} mW is neither clock and enable pins "
             f"({clock_mw + enable_mw:.6f}) nor clock and every input ({clock_mw + enable_mw + bus_mw:.6f})")
    if not within(figures["leakage_w"] * 1e3, view["leakage_w"] * 1e3):
        fail(f"{where}: leakage {figures['leakage_w']} W, the view gives {view['leakage_w']} W")
    enable_duty = activity[ENABLE_PIN][1]
    write_duty = activity[WRITE_PIN][1]
    # The wrappers assert we_in only with ce_in, so a write cycle is also an
    # enabled one and the reads are the rest of the enabled cycles.
    if write_duty > enable_duty + 1e-3:
        fail(f"{where}: {WRITE_PIN} is high more often ({write_duty}) than {ENABLE_PIN} ({enable_duty})")
    return {"cell": figures["cell"], "reads": max(enable_duty - write_duty, 0.0), "writes": write_duty,
            "clock_mw": clock_mw, "enable_mw": counted_mw, "bus_mw": bus_mw, "buses_counted": buses_counted,
            "leakage_mw": figures["leakage_w"] * 1e3, "output_mw": figures["switching_w"] * 1e3,
            "total_mw": figures["total_w"] * 1e3, "bound_mw": bound_mw(view, cycles_per_second),
            "ghz": cycles_per_second / 1e9}


def design_power(folder, cells, budget):
    if not os.path.isdir(folder):
        fail(f"cannot read the sign-off folder {folder}")
    name, figures = power_check(folder)
    libraries = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not libraries:
        fail(f"{folder}/power holds no macro view")
    views = macro_views(libraries, cells)
    instances = macro_instances(folder, cells)
    activity_path, activity = pin_activity(folder, instances)
    macros = {instance: macro_parts(instance, data, views[data["cell"]], activity[instance], activity_path)
              for instance, data in sorted(instances.items())}

    model_mw = sum(macro["total_mw"] for macro in macros.values())
    specification_mw = sum(budget[macro["cell"]] for macro in macros.values())
    # The check adds the specification's macro power to each instance's own.
    if abs(model_mw + specification_mw - figures["macro_power_mw"]) > 0.01:
        fail(f"{folder}: the check's macro power {figures['macro_power_mw']:.3f} mW is not the model's "
             f"{model_mw:.3f} mW plus the specification's {specification_mw:.3f} mW")
    return {"name": name, "figures": figures, "views": views, "macros": macros,
            "model_mw": model_mw, "specification_mw": specification_mw}


# BUDGETS
def budgets(cells):
    path = os.path.join(ROOT, "signoff", "campion_mwpm.limits.toml")
    found = read_toml(path).get("power", {}).get("macro_mw")
    if not found:
        fail(f"{path} has no [power.macro_mw] table")
    for cell in cells:
        if cell not in found:
            fail(f"{path} gives no macro power for {cell}")
    return found


# RESTRUCTUREDTEXT
def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def design_section(design):
    figures = design["figures"]
    macros = design["macros"]
    counted = {macro["buses_counted"] for macro in macros.values()}
    if len(counted) != 1:
        fail(f"{design['name']}: the check counts the bus pins of some macros and not of others")
    buses_counted = counted.pop()
    buses = sorted({pin for view in design["views"].values() for pin, data in view["pins"].items()
                    if data["bus"] and data["groups"]})
    enables = sorted({pin for view in design["views"].values() for pin, data in view["pins"].items()
                      if not data["bus"] and data["groups"] and pin != view["clock"]})
    cells_mw = figures["power_mw"] - figures["macro_power_mw"]

    enable_pins = " and ".join(f"``{pin}``" for pin in enables)
    bus_pins = " and ".join(f"``{pin}``" for pin in buses)
    lines = [design["name"], "-" * len(design["name"]), ""]
    lines += paragraph(
        f"The power check ran on ``{figures['run']}`` ({figures['workload_ns']:,.0f} ns) in mode "
        f"{figures['mode']} at corner {figures['corner']}. A read is a cycle with ``{ENABLE_PIN}`` high and "
        f"``{WRITE_PIN}`` low, and a write one with both high. The enable column is what the check's internal "
        f"power holds beyond the clock pin's part, and it matches Liberty's energy on {enable_pins} at the "
        f"workload's toggle rates.")
    if buses_counted:
        lines += paragraph(f"The check counts the internal power of {bus_pins}, which is in its figure.")
    else:
        lines += paragraph(
            f"The check leaves out the internal power of {bus_pins}. The address and data column is Liberty's "
            f"energy at the workload's toggle rates, and it is not part of the check's figure.")

    header = ["Instance", "Cell", "Reads per cycle", "Writes per cycle", "Clock (mW)", "Enable (uW)",
              "Address and data (uW)", "Leakage (mW)", "Output nets (uW)", "Check (mW)", "Liberty bound (mW)",
              "Specification (mW)"]
    rows = []
    for instance, macro in macros.items():
        rows.append([f"``{instance}``", f"``{macro['cell']}``", f"{macro['reads']:.4f}", f"{macro['writes']:.4f}",
                     f"{macro['clock_mw']:.3f}", f"{macro['enable_mw'] * 1e3:.2f}", f"{macro['bus_mw'] * 1e3:.2f}",
                     f"{macro['leakage_mw']:.3f}", f"{macro['output_mw'] * 1e3:.2f}", f"{macro['total_mw']:.3f}",
                     f"{macro['bound_mw']:.2f}", f"{design['budget'][macro['cell']]:.1f}"])
    rows.append(["All macros", "", "", "", f"{sum(m['clock_mw'] for m in macros.values()):.3f}",
                 f"{sum(m['enable_mw'] for m in macros.values()) * 1e3:.2f}",
                 f"{sum(m['bus_mw'] for m in macros.values()) * 1e3:.2f}",
                 f"{sum(m['leakage_mw'] for m in macros.values()):.3f}",
                 f"{sum(m['output_mw'] for m in macros.values()) * 1e3:.2f}", f"{design['model_mw']:.3f}",
                 f"{sum(m['bound_mw'] for m in macros.values()):.2f}", f"{design['specification_mw']:.1f}"])
    lines += table(header, rows) + [""]

    lines += paragraph("The check's total adds the specification's macro power to the model's.")
    summary = [["Macros, model (estimate)", f"{design['model_mw']:.2f}"],
               ["Macros, specification", f"{design['specification_mw']:.2f}"],
               ["Macros in the check", f"{figures['macro_power_mw']:.2f}"],
               ["Standard cells in the check", f"{cells_mw:.2f}"],
               ["Check total", f"{figures['power_mw']:.2f}"],
               ["Block with the specification's macro power", f"{cells_mw + design['specification_mw']:.2f}"]]
    return lines + table(["Figure", "Power (mW)"], summary) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--run", default="", help="name of the run that made the folders")
    parser.add_argument("--command", default="", help="command that regenerates the output")
    arguments = parser.parse_args()

    design_file = read_json(os.path.join(ROOT, "design.json"))
    cells = set(design_file.get("macros") or [])
    if not cells:
        fail("design.json lists no macros")
    budget = budgets(cells)
    designs = []
    for folder in arguments.folders:
        design = design_power(folder, cells, budget)
        design["budget"] = budget
        designs.append(design)

    views = {(view["conditions"], view["volts"], view["celsius"]) for design in designs
             for view in design["views"].values()}
    ghz = sorted({round(macro["ghz"], 3) for design in designs for macro in design["macros"].values()})
    command = f" ({arguments.command})" if arguments.command else ""
    source = f" of run {arguments.run}" if arguments.run else ""
    lines = [f".. Generated by scripts/sram_power.py{command} from the sign-off folders{source}. "
             f"Edit the script, not this file.", "", "SRAM power", "==========", ""]
    conditions = ", ".join(f"``{name}``, {volts:g} V, {celsius:g} C" for name, volts, celsius in sorted(views))
    lines += paragraph(
        f"The figures are taken from the sign-off power check{source} and the macro views that it read. The "
        f"views are typical-only ({conditions}), so every figure that rests on them is an estimate. The Liberty "
        f"bound is one access in every cycle at {', '.join(f'{value:g}' for value in ghz)} GHz, with one "
        f"transition of every input bit and the leakage. The specification's column is the macro power that "
        f"the chip budgets and that the IR analysis uses.")
    for design in designs:
        lines += design_section(design)

    text = "\n".join(lines).rstrip() + "\n"
    output_dir = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(output_dir, exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text, end="")


main()
