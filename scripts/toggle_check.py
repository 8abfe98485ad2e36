#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Registers whose outputs feed the phase-rotator and Jones multipliers
OPERANDS = {
    "symbol": re.compile(r"^u_ctrl\.symbol\[\d+\]"),
    "phase": re.compile(r"^u_ctrl\.tile_(cos|sin)\[\d+\]"),
    "jones": re.compile(r"^u_ctrl\.lane_(cos|sin)\[\d+\]"),
    "copies": re.compile(r"^g_lane\[\d+\]\.u_lane\.phase_rotated\[\d+\]"),
}
FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
OUTPUT_PIN = re.compile(r"\.QN\(\s*(\\\S+|[\w\[\]]+)\s*\)")
TILE_SCOPE = re.compile(r"g_tile\\?\[(\d+)\\?\]\.u_tile$")
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")


def plain(name):
    """A name as both the netlist and the activity file can spell it."""
    return name.replace("\\", "").strip()


def operand_nets(netlist):
    """Output net of every operand register, by group."""
    nets = {}
    with open(netlist) as handle:
        text = handle.read()
    for match in FLOP.finditer(text):
        instance = plain(match.group(2))
        for group, pattern in OPERANDS.items():
            if pattern.match(instance):
                output = OUTPUT_PIN.search(match.group(3))
                if not output:
                    sys.exit(f"toggle check: {instance} has no QN net")
                nets[plain(output.group(1))] = group
    return nets


def tile_activity(saif):
    """Per tile index, each net's high time and toggle count, and the window length."""
    tiles = defaultdict(dict)
    duration = None
    stack = []
    with open(saif) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None:
                net = NET.match(text)
                scope = stack[-2] if len(stack) > 1 else ""
                tile = TILE_SCOPE.search(scope or "")
                if net and tile:
                    tiles[int(tile.group(1))][plain(net.group(1))] = (int(net.group(3)), int(net.group(4)))
    return tiles, duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif", help="activity over the tracking window")
    parser.add_argument("tile_netlist")
    parser.add_argument("--report", help="table of counts per tile")
    args = parser.parse_args()

    nets = operand_nets(args.tile_netlist)
    expected = {group: sum(1 for value in nets.values() if value == group) for group in OPERANDS}
    if min(expected.values()) == 0:
        sys.exit(f"toggle check: operand registers missing from the tile netlist {expected}")
    tiles, duration = tile_activity(args.saif)
    if len(tiles) != 16 or not duration:
        sys.exit(f"toggle check: {len(tiles)} tiles found in {args.saif}, 16 expected")

    # COUNTS
    lines = ["tile  tile_en high (ns)  symbol  phase  jones  copies  state"]
    disabled = 0
    failures = []
    for index in sorted(tiles):
        activity = tiles[index]
        if "tile_en" not in activity:
            sys.exit(f"toggle check: tile {index} has no activity on tile_en")
        high, toggles_enable = activity["tile_en"]
        counts = defaultdict(int)
        for net, group in nets.items():
            if net not in activity:
                sys.exit(f"toggle check: tile {index} has no activity on operand net {net}")
            counts[group] += activity[net][1]
        off = high == 0 and toggles_enable == 0
        if off:
            disabled += 1
            state = "disabled, toggles" if sum(counts.values()) else "disabled, quiet"
            if sum(counts.values()):
                failures.append(index)
        else:
            state = "enabled"
        lines.append(f"{index:4d}  {high / 1000.0:17.1f}  {counts['symbol']:6d}  {counts['phase']:5d}  "
                     f"{counts['jones']:5d}  {counts['copies']:6d}  {state}")
    lines.append(f"operand nets per tile: {len(nets)} ({', '.join(f'{g} {n}' for g, n in expected.items())}), "
                 f"window {duration / 1000.0:.1f} ns")
    report = "\n".join(lines)
    print(report)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report + "\n")

    # VERDICT
    if disabled == 0:
        sys.exit("toggle check: FAIL, no tile is disabled for the whole window, so nothing was checked")
    if failures:
        sys.exit(f"toggle check: FAIL, operands toggle in disabled tiles {failures}")
    print(f"toggle check: PASS, {disabled} tiles disabled for the whole window, no operand toggles")


if __name__ == "__main__":
    main()
