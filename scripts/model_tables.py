#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# This script generates the cell_rise and cell_fall tables of the output
# pins in the top's Liberty model. The router's session times the layout at
# every index point that the points command lists, and the apply command
# writes those times over the tables of the extracted model.

TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\)\s*\{')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall)\((\w+)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]+)"?\s*;')
INDEX = re.compile(r'^\s*(index_[12])\("([^"]+)"\)\s*;')

AXES = ("input_net_transition", "total_output_net_capacitance")

# A re-timed value that moves further than this from the extracted one
# means that the two sessions did not time the same layout under the same
# conditions.
LARGEST_CHANGE = 5.0


class ModelError(Exception):
    pass


def read_templates(lines):
    templates = {}
    name = None
    for number, line in enumerate(lines, 1):
        match = TEMPLATE.match(line)
        if match:
            name = match.group(1)
            templates[name] = {"line": number}
            continue
        if name is None:
            continue
        match = INDEX.match(line) or ATTRIBUTE.match(line)
        if match:
            templates[name][match.group(1)] = match.group(2).strip()
        if line.strip() == "}":
            name = None
    return templates


def output_tables(lines, templates):
    """Every cell_rise and cell_fall of an output's clock arc, in file order."""
    tables = []
    depth = 0
    pin = group = None
    number = 0
    while number < len(lines):
        line = lines[number]
        match = PIN.match(line)
        if match:
            pin = {"name": match.group(1), "depth": depth + 1, "direction": None, "capacitance": None}
        elif pin and re.match(r"^\s*timing\(\)\s*\{", line):
            group = {"depth": depth + 1, "related_pin": None, "timing_type": None, "early": False}
        elif pin:
            match = ATTRIBUTE.match(line)
            if match and group is None and match.group(1) in ("direction", "capacitance"):
                pin[match.group(1)] = match.group(2)
            elif match and group is not None and match.group(1) in ("related_pin", "timing_type"):
                group[match.group(1)] = match.group(2)
            elif match and group is not None and match.group(1) == "sdf_cond":
                group["early"] = True

        match = TABLE.match(line)
        if match and pin and pin["direction"] == "output":
            name = pin["name"]
            if group is None or group["timing_type"] != "rising_edge" or not group["related_pin"]:
                raise ModelError(f"line {number + 1}: {match.group(2)} of {name} outside a clock arc")
            if pin["capacitance"] is None:
                raise ModelError(f"line {number + 1}: {name} has no capacitance")
            template = templates.get(match.group(3))
            if template is None:
                raise ModelError(f"line {number + 1}: no template {match.group(3)}")
            if (template.get("variable_1"), template.get("variable_2")) != AXES:
                raise ModelError(f"line {number + 1}: template {match.group(3)} has axes "
                                 f"{template.get('variable_1')}, {template.get('variable_2')}")
            if INDEX.match(lines[number + 1]):
                raise ModelError(f"line {number + 1}: {name} gives its own index points")
            end = number + 1
            while not lines[end].rstrip().endswith(");"):
                end += 1
                if end >= len(lines) or "}" in lines[end]:
                    raise ModelError(f"line {number + 1}: values of {name} not closed")
            slews = template["index_1"].split(",")
            loads = template["index_2"].split(",")
            rows = re.findall(r'"([^"]+)"', "".join(lines[number + 1:end + 1]))
            values = [[float(value) for value in row.split(",")] for row in rows]
            if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
                raise ModelError(f"line {number + 1}: {name} {match.group(2)} is not "
                                 f"{len(slews)} by {len(loads)}")
            tables.append({
                "pin": name, "clock": group["related_pin"], "capacitance": float(pin["capacitance"]),
                "kind": ("earliest_" if group["early"] else "latest_") + match.group(2)[5:],
                "slews": slews, "loads": loads, "values": values, "first": number, "last": end})

        depth += line.count("{") - line.count("}")
        if group is not None and depth < group["depth"]:
            group = None
        if pin is not None and depth < pin["depth"]:
            pin = None
        number += 1
    if not tables:
        raise ModelError("no output tables")
    return tables


def read_model(path):
    lines = Path(path).read_text().splitlines()
    templates = read_templates(lines)
    if not templates:
        raise ModelError(f"{path} has no table templates")
    return lines, output_tables(lines, templates)


def write_points(tables, out):
    slews = {}
    ports = {}
    for table in tables:
        slews.setdefault(table["clock"], set()).update(table["slews"])
        clock, capacitance, loads = ports.setdefault(table["pin"], (table["clock"], table["capacitance"], set()))
        if clock != table["clock"]:
            raise ModelError(f"{table['pin']} has arcs from {clock} and {table['clock']}")
        loads.update(table["loads"])
    lines = ["# clock NAME SLEW... / port NAME CLOCK CAPACITANCE LOAD..., ps and fF"]
    for clock, points in sorted(slews.items()):
        lines.append(" ".join(["clock", clock] + sorted(points, key=float)))
    for name, (clock, capacitance, loads) in sorted(ports.items()):
        lines.append(" ".join(["port", name, clock, f"{capacitance}"] + sorted(loads, key=float)))
    Path(out).write_text("\n".join(lines) + "\n")
    return len(slews), len(ports)


def read_arrivals(path):
    """{(port, slew, load, kind): ps} from the router's table."""
    arrivals = {}
    kinds = ["latest_rise", "latest_fall", "earliest_rise", "earliest_fall"]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8:
            raise ModelError(f"{path}:{number}: cannot read {line!r}")
        clock, slew, port, load = words[:4]
        for kind, value in zip(kinds, words[4:]):
            if value != "none":
                arrivals[(port, slew, load, kind)] = float(value)
    if not arrivals:
        raise ModelError(f"{path} holds no arrivals")
    return arrivals


def number_text(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def apply_arrivals(lines, tables, arrivals):
    changes = []
    for table in reversed(tables):
        rows = []
        for slew, old_row in zip(table["slews"], table["values"]):
            row = []
            for load, old in zip(table["loads"], old_row):
                key = (table["pin"], slew, load, table["kind"])
                if key not in arrivals:
                    raise ModelError(f"no {table['kind']} of {table['pin']} at {slew} ps, {load} fF")
                new = round(arrivals[key], 2)
                if abs(new - old) > LARGEST_CHANGE:
                    raise ModelError(f"{table['pin']} {table['kind']} at {slew} ps, {load} fF: "
                                     f"{old} ps extracted, {new} ps timed")
                changes.append((new - old, table["pin"], table["kind"], slew, load))
                row.append(number_text(new))
            rows.append('"' + ",".join(row) + '"')
        text = " values(" + ",\\\n ".join(rows) + ");"
        lines[table["first"] + 1:table["last"] + 1] = text.split("\n")
    return changes


def main():
    parser = argparse.ArgumentParser(
        description="Lists the index points of the output tables of a Liberty model, "
                    "and writes re-timed values over those tables.")
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points", help="list the clock slews and output loads to time")
    points.add_argument("liberty")
    points.add_argument("--out", required=True)
    apply = commands.add_parser("apply", help="write the re-timed output tables")
    apply.add_argument("liberty")
    apply.add_argument("--arrivals", required=True, help="the router's arrivals at every listed point")
    apply.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines, tables = read_model(args.liberty)
        if args.command == "points":
            clocks, ports = write_points(tables, args.out)
            print(f"model tables: {len(tables)} output tables, {ports} ports on {clocks} clocks, {args.out}")
            return 0
        changes = apply_arrivals(lines, tables, read_arrivals(args.arrivals))
    except (OSError, ValueError, ModelError) as error:
        print(f"model tables: {error}", file=sys.stderr)
        return 2

    lines.insert(1, "/* cell_rise and cell_fall of the outputs re-timed at every index point "
                    "by scripts/model_tables.py */")
    Path(args.out).write_text("\n".join(lines) + "\n")
    largest = max(changes, key=lambda change: abs(change[0]))
    print(f"model tables: {len(tables)} tables, {len(changes)} values timed, largest change "
          f"{largest[0]:+.2f} ps ({largest[1]} {largest[2]} at {largest[3]} ps, {largest[4]} fF), {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
