#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# The simulator records nets, while power analysis reads the activity of
# cell pins. Every pin of every cell and macro takes the activity of the net
# on it, from the netlists' connections.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BIT = re.compile(r"^(\w+)(\[\d+\])?$")
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")
HIERARCHY = "cpr_top"
BLOCK = "cpr_tile"


def plain(name):
    return name.replace("\\", "").strip()


def saif_name(name):
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def cells(netlist, module):
    """Instances of a module's netlist as (master, name, [(pin, net)])."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.find(f"module {module} ")
    end = text.find("endmodule", start)
    if start < 0:
        sys.exit(f"saif pins: no module {module} in {netlist}")
    found = []
    for match in INSTANCE.finditer(text, start, end):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = []
        for pin, net in CONNECTION.findall(match.group(3)):
            if BIT.match(net):
                pins.append((pin, net))
            elif net.startswith("{"):
                # A macro's bus pin takes a list of nets, most significant first.
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if BIT.match(bit):
                        pins.append((f"{pin}[{index}]", bit))
        found.append((master, plain(match.group(2)), pins))
    return found


def net_activity(saif):
    """Header lines, and each scope's net activity, keyed by scope path."""
    scopes = defaultdict(dict)
    header = []
    stack = []
    with open(saif) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(plain(text.split(None, 1)[1]))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None:
                net = NET.match(text)
                if net:
                    path = "/".join(name for name in stack if name)
                    scopes[path][plain(net.group(1))] = net.group(2, 3, 4)
            elif not stack and text.startswith("(") and not text.startswith("(SAIFILE"):
                header.append(text)
    return header, scopes


def write_cells(output, indent, instances, activity, tally):
    for master, name, pins in instances:
        if master == BLOCK:
            continue
        lines = []
        for pin, net in pins:
            values = activity.get(net)
            if values is None:
                tally["missing"] += 1
                continue
            lines.append(f"{indent}  ({saif_name(pin)} (T0 {values[0]}) (T1 {values[1]}) (TX 0) (TC {values[2]}))\n")
            tally["pins"] += 1
        if lines:
            output.write(f"{indent}(INSTANCE {saif_name(name)}\n{indent} (NET\n")
            output.writelines(lines)
            output.write(f"{indent} )\n{indent})\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif", help="net activity of the bench run")
    parser.add_argument("top_netlist")
    parser.add_argument("tile_netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default="cpr_activity_tb/bench/dut")
    args = parser.parse_args()

    header, scopes = net_activity(args.saif)
    top = scopes.get(args.scope)
    if not top:
        sys.exit(f"saif pins: no nets under {args.scope} in {args.saif}")
    top_cells = cells(args.top_netlist, HIERARCHY)
    tile_cells = cells(args.tile_netlist, BLOCK)
    tiles = [name for master, name, pins in top_cells if master == BLOCK]

    tally = defaultdict(int)
    with open(args.output, "w") as output:
        output.write("(SAIFILE\n")
        output.writelines(line + "\n" for line in header)
        parts = args.scope.split("/")
        for depth, part in enumerate(parts):
            output.write(" " * depth + f"(INSTANCE {part}\n")
        indent = " " * len(parts)

        # The top's own ports are matched by their net names.
        output.write(f"{indent}(NET\n")
        for net, values in top.items():
            output.write(f"{indent} ({saif_name(net)} (T0 {values[0]}) (T1 {values[1]}) (TX 0) (TC {values[2]}))\n")
        output.write(f"{indent})\n")
        write_cells(output, indent, top_cells, top, tally)
        for tile in tiles:
            activity = scopes.get(f"{args.scope}/{tile}")
            if not activity:
                sys.exit(f"saif pins: no nets for {tile} in {args.saif}")
            output.write(f"{indent}(INSTANCE {saif_name(tile)}\n")
            write_cells(output, indent + " ", tile_cells, activity, tally)
            output.write(f"{indent})\n")
        for depth in reversed(range(len(parts))):
            output.write(" " * depth + ")\n")
        output.write(")\n")
    print(f"saif pins: {tally['pins']} pins of {len(top_cells)} top and {len(tiles)} x {len(tile_cells)} tile "
          f"instances, {tally['missing']} pins on nets without activity")


if __name__ == "__main__":
    main()
