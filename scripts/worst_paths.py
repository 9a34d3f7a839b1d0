#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COUNT = 5
ROW = re.compile(r"^\s+((?:-?\d+(?:\.\d+)?\s+)*-?\d+\.\d+)\s+(?:([v^])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
# The reports carry four decimals and sta.tsv six.
SLACK_TOLERANCE = 0.00006


def fail(message):
    print(f"worst_paths: FAIL {message}", file=sys.stderr)
    sys.exit(1)


class Row:
    def __init__(self, numbers, edge, text):
        self.numbers = numbers
        self.edge = edge
        self.text = text
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.time = numbers[-1]
        match = PIN.match(text)
        self.pin, self.cell = match.groups() if match else (None, None)

    def instance(self):
        return self.pin.rsplit("/", 1)[0] if self.pin and "/" in self.pin else self.pin


# REPORT READER
# One block of report_checks -format full_clock_expanded: the header, the
# arrival rows up to the data arrival time, the required rows up to the data
# required time, then the summary and the slack.
def parse_block(lines, where):
    header = {}
    position = 0
    while position < len(lines) and not lines[position].startswith("Fanout"):
        line = lines[position]
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
        if match:
            header[match.group(1)] = match.group(2).strip()
            last = match.group(1)
        elif line.startswith(" ") and line.strip().startswith("(") and header:
            header[last] += " " + line.strip()
        elif line.strip():
            fail(f"{where}: cannot read the header line '{line}'")
        position += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            fail(f"{where}: the path has no {key}")
    position += 1
    if position >= len(lines) or not lines[position].startswith("---"):
        fail(f"{where}: no rule under the column header")
    sections = {"arrival": [], "required": []}
    section = "arrival"
    slack = None
    for line in lines[position + 1:]:
        if not line.strip() or line.startswith("---"):
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{where}: cannot read the line '{line}'")
        numbers = [float(value) for value in match.group(1).split()]
        row = Row(numbers, match.group(2), match.group(3))
        if row.text == "data arrival time":
            section = "required" if section == "arrival" else section
            continue
        if row.text == "data required time":
            section = "summary"
            continue
        if row.text.startswith("slack"):
            slack = row.time
            continue
        if section in sections:
            sections[section].append(row)
    if slack is None:
        fail(f"{where}: the path has no slack")
    if not sections["arrival"] or not sections["required"]:
        fail(f"{where}: the path has no arrival or no required rows")
    return header, sections, slack


def read_report(path, path_type):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        text = handle.read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.strip()]
    if not blocks or not blocks[0].startswith("Startpoint: "):
        fail(f"{path}: holds no path")
    paths = []
    for number, block in enumerate(blocks, 1):
        header, sections, slack = parse_block(block.rstrip("\n").split("\n"), f"{path}, path {number}")
        if header["Path Type"] != path_type:
            fail(f"{path}, path {number}: path type {header['Path Type']}, expected {path_type}")
        paths.append(describe(header, sections, slack, f"{path}, path {number}"))
    return paths


# WHAT LIMITS A PATH
def name_of(text):
    return text.split(" (", 1)[0].strip()


# Unclocked paths, such as the resets' max-delay paths, have no edge.
def edge_time(rows):
    if rows[0].text.startswith("clock ") and rows[0].text.endswith("edge)"):
        return rows[0].time
    return None


def endpoint_kind(header, end_row, macros):
    text = header["Endpoint"]
    if "(output port" in text:
        return "output port"
    if "clock gating-check" in text:
        return "clock gate enable"
    if "(internal path endpoint)" in text:
        return "max-delay end"
    if end_row.cell in macros:
        return f"macro pin {end_row.pin.rsplit('/', 1)[1]}"
    pin = end_row.pin.rsplit("/", 1)[1] if end_row.pin and "/" in end_row.pin else ""
    return {"D": "register D", "SI": "scan input", "SE": "scan enable", "RESETN": "asynchronous reset",
            "SETN": "asynchronous set"}.get(pin, f"register {pin}")


def describe(header, sections, slack, where):
    arrival = sections["arrival"]
    required = sections["required"]
    start = name_of(header["Startpoint"])
    start_is_port = "(input port" in header["Startpoint"]
    launch_edge = edge_time(arrival)

    external = None
    if start_is_port:
        marks = [index for index, row in enumerate(arrival) if row.text == "input external delay"]
        if len(marks) != 1:
            fail(f"{where}: the input port path has {len(marks)} input external delay rows")
        first = marks[0]
        external = arrival[first].delay
        # A port timed from a reference pin starts at that pin's clock arrival.
        launch_latency = None
        if first > 0 and arrival[first - 1].pin and launch_edge is not None:
            launch_latency = arrival[first - 1].time - launch_edge
        data = arrival[first + 1:]
    else:
        marks = [index for index, row in enumerate(arrival) if row.pin and row.instance() == start]
        if not marks:
            fail(f"{where}: no row of the startpoint {start}")
        first = marks[0]
        launch_latency = None if launch_edge is None else arrival[first].time - launch_edge
        data = arrival[first + 1:]
    if not data or not data[-1].pin:
        fail(f"{where}: the data path has no end pin")
    end_row = data[-1]

    capture_edge = edge_time(required)
    pins = [row for row in required if row.pin]
    capture_latency = None
    if capture_edge is not None and pins and not end_row.text.endswith("(out)"):
        capture_latency = pins[-1].time - capture_edge
    checks = {row.text: row.delay for row in required if not row.pin and row.delay is not None}

    stages = [row for row in data if len(row.numbers) == 5 and not row.text.endswith("(in)")]
    largest = max((row for row in data if row.pin and not row.text.endswith("(in)")),
                  key=lambda row: row.delay, default=None)
    return {"start": start, "start_is_port": start_is_port, "end": end_row.pin, "end_row": end_row,
            "header": header, "group": header["Path Group"], "slack": slack, "external": external,
            "skew": None if None in (capture_latency, launch_latency) else capture_latency - launch_latency,
            "checks": checks, "stages": len(stages), "largest": largest}


def limit(path, side, macros):
    kind = endpoint_kind(path["header"], path["end_row"], macros)
    checks = {text: abs(value) for text, value in path["checks"].items()}
    if path["group"] == "path delay":
        bound = checks.get("max_delay" if side == "setup" else "min_delay")
        if bound is None:
            return kind, "path delay"
        return kind, f"{'max' if side == 'setup' else 'min'} delay {bound:g} ns"
    if kind == "output port":
        return kind, f"output budget {checks.get('output external delay', 0.0):g} ns"
    if path["start_is_port"]:
        return kind, f"input {'budget' if side == 'setup' else 'minimum delay'} {path['external']:g} ns"
    if kind.startswith("macro pin"):
        if side == "setup":
            return kind, f"SRAM setup {checks.get('library setup time', 0.0) * 1e3:.0f} ps"
        return kind, "hold at macro pin"
    if kind == "clock gate enable":
        return kind, "clock gate enable"
    if kind == "scan input":
        return kind, "scan shift path" if side == "hold" else "scan input path"
    # Skew that takes more than the path's slack is the path's limit, however
    # deep its logic: a later capture costs hold, an earlier one setup.
    skew = path["skew"] or 0.0
    cost = skew if side == "hold" else -skew
    if cost > 0 and cost > path["slack"]:
        return kind, f"clock skew {cost * 1e3:.1f} ps"
    if side == "hold":
        return kind, "short path against skew" if skew > 0 else "short path"
    return kind, "logic depth"


# CROSS-CHECK WITH THE TIMER'S OWN LIST
def worst_from_facts(path, side):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    slacks = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail(f"{path}: cannot read the line '{line.strip()}'")
            if fields[1] == side:
                try:
                    slacks.append(float(fields[4]))
                except ValueError:
                    fail(f"{path}: the slack '{fields[4]}' is not a number")
    if not slacks:
        fail(f"{path} holds no {side} slack")
    return sorted(slacks)[:COUNT]


# TABLES
def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def literal(text):
    return f"``{text}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def design_tables(folder, macros, slow, fast):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"cannot read {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    slack_check = report.get("checks", {}).get("slack")
    if not slack_check:
        fail(f"{report_path} has no slack check")
    modes = []
    for item in slack_check.get("items", []):
        match = re.fullmatch(r"setup/([^/]+)/" + re.escape(slow), item.get("name", ""))
        if match:
            modes.append(match.group(1))
    if not modes:
        fail(f"{report_path}: the slack check has no setup item at {slow}")
    name = report.get("name") or os.path.basename(folder)

    lines = [name, "-" * len(name), ""]
    for mode in modes:
        for side, corner, word, path_type in (("setup", slow, "setup", "max"), ("hold", fast, "hold", "min")):
            where = os.path.join(folder, "timing", mode, corner)
            paths = read_report(os.path.join(where, f"{word}.rpt"), path_type)
            paths.sort(key=lambda path: path["slack"])
            worst = paths[:COUNT]
            if len(worst) < COUNT:
                fail(f"{where}/{word}.rpt holds {len(worst)} paths, fewer than {COUNT}")
            facts = worst_from_facts(os.path.join(where, "sta.tsv"), path_type)
            for found, expected in zip([path["slack"] for path in worst], facts):
                if abs(found - expected) > SLACK_TOLERANCE:
                    fail(f"{where}: the report's five worst {side} slacks "
                         f"{[path['slack'] for path in worst]} are not the timer's {facts}")
            title = f"{mode}, {side} at {corner}"
            lines += [title, "~" * len(title), ""]
            rows = []
            for path in worst:
                kind, cause = limit(path, side, macros)
                largest = path["largest"]
                stage = f"{largest.pin} ({largest.cell}) {largest.delay * 1e3:.0f}" if largest else ""
                skew = f"{path['skew'] * 1e3:+.1f}" if path["skew"] is not None else ""
                rows.append([literal(path["start"]), literal(path["end"]), f"{path['slack'] * 1e3:.1f}",
                             path["group"], kind, str(path["stages"]), literal(stage) if stage else "", skew, cause])
            lines += table(["Startpoint", "Endpoint", "Slack (ps)", "Group", "Endpoint kind", "Cells",
                            "Largest step (ps)", "Skew (ps)", "Limited by"], rows) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = set(json.load(handle).get("macros") or [])
    lines = ["Worst paths", "===========", ""]
    lines += paragraph(
        f"The five worst setup paths at {arguments.slow} and hold paths at {arguments.fast} in each mode, from "
        f"the sign-off timing reports. Skew is the capture clock's latency less the launch clock's, and the "
        f"largest step is the largest increment on the data path, a cell or a wire.")
    for folder in arguments.folders:
        lines += design_tables(folder, macros, arguments.slow, arguments.fast)
    text = "\n".join(lines).rstrip() + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
    print(text, end="")


main()
