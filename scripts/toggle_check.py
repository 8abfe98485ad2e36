#!/usr/bin/env python3
import argparse
import re
import sys
import zlib
from collections import defaultdict

RULE = """\
rule: edge n is the n-th rising clock edge and cycle n the cycle after it.
A register toggles at edge n when its value in cycle n differs from its value
in cycle n-1. The tile registers tile_en at every edge, and that register
gates the clock of the input symbol register and of the phase and Jones
coefficient registers at the next edge, so their gates are closed at edge n
when tile_en at the port was low in cycle n-2. A symbol that enters at edge
n-2 is rotated at edge n-1 and copied into each enabled lane at edge n, and
lane_en is registered like tile_en, so a lane's copy is closed at edge n when
tile_en was low in cycle n-4 or the lane's lane_en was low in cycle n-2. A
disabled stretch, cycles a to b with tile_en low, thus closes edges a+2 to
b+2 (a+4 to b+4 for the copies). Every closed edge inside the window is
judged, and a toggle of any operand register on a judged edge fails the
check. A register may load on the last edge that its enable still opens.
The check also fails when no edge was judged, when reset or scan shift is
active in or just before the window, and when the activity file's toggle
counts or tile_en high times differ from the dump's.
"""

# Registers whose outputs feed the phase-rotator and Jones multipliers
OPERANDS = {
    "symbol": re.compile(r"^u_ctrl\.symbol\[(\d+)\]"),
    "phase": re.compile(r"^u_ctrl\.tile_(cos|sin)\[(\d+)\]"),
    "jones": re.compile(r"^u_ctrl\.lane_(cos|sin)\[(\d+)\]"),
    "copies": re.compile(r"^g_lane\[(\d+)\]\.u_lane\.phase_rotated\[(\d+)\]"),
}
FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
OUTPUT_PIN = re.compile(r"\.QN\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
LANE_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+lane_en\s*;", re.M)

# Cycles between tile_en at the port and the edges that it gates
DELAY = {"symbol": 2, "phase": 2, "jones": 2, "copies": 4}
LANE_DELAY = 2

# Fields of a sample, the operand groups following in the order of OPERANDS
RESET, SCAN, ENABLE, LANE_ENABLE, FIRST_OPERAND = range(5)

PROBE = re.compile(r"^probe (\S+(?: \.\S+)?) nets ([0-9a-f]{8}) widths (\d+) (\d+) (\d+) (\d+) (\d+)$")
SAMPLE = re.compile(r"^(\d+) (\d+) (\S+(?: \.\S+)?) ([01]) ([01]) ([01]) ([0-9a-f]+) ([0-9a-f]+) ([0-9a-f]+) "
                    r"([0-9a-f]+) ([0-9a-f]+)$")
END = re.compile(r"^end (\d+)$")
TILE_SCOPE = re.compile(r"g_tile\\?\[(\d+)\\?\]\.u_tile ?\.u_operand_probe$")
TILE_INSTANCE = re.compile(r"g_tile\\?\[(\d+)\\?\]\.u_tile$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")
TILES = 16


def fail(message):
    sys.exit(f"toggle check: FAIL, {message}")


def plain(name):
    """A name as both the netlist and the dump can spell it."""
    return name.replace("\\", "").strip()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def operand_registers(netlist):
    """Every operand register as (instance, QN net as written, lane), by group, in bit order."""
    with open(netlist) as handle:
        text = handle.read()
    registers = {group: [] for group in OPERANDS}
    for match in FLOP.finditer(text):
        instance = plain(match.group(2))
        for group, pattern in OPERANDS.items():
            name = pattern.match(instance)
            if not name:
                continue
            output = OUTPUT_PIN.search(match.group(3))
            if not output:
                fail(f"{instance} has no QN net in {netlist}")
            lane = int(name.group(1)) if group == "copies" else None
            registers[group].append((instance, output.group(1).strip(), lane))
    for group in registers:
        registers[group].sort(key=lambda register: natural(register[0]))
    counts = {group: len(found) for group, found in registers.items()}
    if min(counts.values()) == 0:
        fail(f"operand registers missing from the tile netlist {counts}")
    lanes = sorted({lane for _, _, lane in registers["copies"]})
    port = LANE_PORT.search(text)
    if not port or int(port.group(1)) + 1 != len(lanes) or lanes != list(range(len(lanes))):
        fail(f"the copies name lanes {lanes}, which lane_en of the tile netlist does not match")
    return registers, len(lanes)


def checksum(registers):
    listing = "\n".join(f"{group} {instance} {plain(net)}" for group, found in registers.items()
                        for instance, net, _ in found)
    return f"{zlib.crc32(listing.encode()):08x}"


def write_bind(args):
    registers, lanes = operand_registers(args.tile_netlist)
    widths = ", ".join(f".{group.upper()}({len(found)})" for group, found in registers.items())
    lines = [f"bind cpr_tile cpr_operand_probe #(.LANES({lanes}), {widths}, .NETS(32'h{checksum(registers)}))",
             "  u_operand_probe (.clk(clk), .rst(rst), .scan_en(scan_en), .tile_en(tile_en), .lane_en(lane_en),"]
    for number, (group, found) in enumerate(registers.items()):
        nets = ", ".join(net + (" " if net.startswith("\\") else "") for _, net, _ in reversed(found))
        close = ");" if number == len(registers) - 1 else ","
        lines.append(f"  .{group}({{{nets}}}){close}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_dump(path, registers, lanes):
    """Per tile, its samples (cycle, time, fields); and the time the run ended."""
    widths = [lanes] + [len(found) for found in registers.values()]
    nets = checksum(registers)
    probes = {}
    samples = defaultdict(list)
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if end is not None:
                fail(f"{path} line {number}: text after the closing line")
            probe = PROBE.match(text)
            sample = SAMPLE.match(text)
            closing = END.match(text)
            scope = probe or sample
            tile = TILE_SCOPE.search(scope.group(3 if sample else 1)) if scope else None
            if scope and not tile:
                fail(f"{path} line {number}: {scope.group(3 if sample else 1)} is not a tile's probe")
            if probe:
                if probe.group(2) != nets or [int(width) for width in probe.groups()[2:]] != widths:
                    fail(f"{path} line {number}: the probe was bound to other operand nets than the tile "
                         "netlist's, so the dump and the netlist do not belong together")
                probes[int(tile.group(1))] = number
            elif sample:
                index = int(tile.group(1))
                if index not in probes:
                    fail(f"{path} line {number}: tile {index} writes before its probe line")
                values = [int(sample.group(position)) for position in (4, 5, 6)]
                values += [int(sample.group(position), 16) for position in range(7, 12)]
                for value, width in zip(values[LANE_ENABLE:], widths):
                    if value >> width:
                        fail(f"{path} line {number}: a value wider than its {width} bits")
                cycle, time = int(sample.group(1)), int(sample.group(2))
                if samples[index] and cycle <= samples[index][-1][0]:
                    fail(f"{path} line {number}: tile {index} goes back to cycle {cycle}")
                samples[index].append((cycle, time, values))
            elif closing:
                end = int(closing.group(1))
            else:
                fail(f"{path} line {number}: not a probe, sample or closing line: {text[:80]!r}")
    if end is None:
        fail(f"{path} has no closing line, so the run was cut short")
    if sorted(probes) != list(range(TILES)) or sorted(samples) != list(range(TILES)):
        fail(f"{path} holds tiles {sorted(samples)}, {TILES} expected")
    return samples, end


def saif_activity(path, registers):
    """Per tile, tile_en's high time and each group's toggle count in an activity file's window."""
    groups = {plain(net): group for group, found in registers.items() for _, net, _ in found}
    tiles = defaultdict(lambda: defaultdict(int))
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None:
                net = SAIF_NET.match(text)
                tile = TILE_INSTANCE.search(stack[-2] if len(stack) > 1 else "")
                if not net or not tile:
                    continue
                name = plain(net.group(1))
                if name == "tile_en":
                    tiles[int(tile.group(1))]["high"] += int(net.group(3))
                elif name in groups:
                    tiles[int(tile.group(1))][groups[name]] += int(net.group(4))
                    tiles[int(tile.group(1))]["nets"] += 1
    return tiles


def clock_period(samples):
    """The tile clock's period in ps, the same for every sample of every tile."""
    periods = {(later[1] - earlier[1]) / (later[0] - earlier[0])
               for series in samples.values() for earlier, later in zip(series, series[1:])}
    if len(periods) != 1:
        fail(f"the samples are not one clock period apart at every tile ({sorted(periods)[:4]} ps)")
    period = periods.pop()
    for index, series in samples.items():
        for cycle, time, _ in series:
            if time != series[0][1] + (cycle - series[0][0]) * period:
                fail(f"tile {index} sampled at {time} ps off its clock")
    if period != int(period) or period % 2:
        fail(f"clock period {period} ps, an even number of ps expected")
    return int(period)


def held(series, first, last):
    """Per cycle from first to last, the sampled fields held between lines."""
    cycles = []
    position = 0
    for cycle in range(first, last + 1):
        while position + 1 < len(series) and series[position + 1][0] <= cycle:
            position += 1
        cycles.append(series[position][2])
    return cycles


def read_window(path, end):
    with open(path) as handle:
        fields = handle.read().split()
    try:
        start, stop = (round(float(value) * 1000) for value in fields)
    except ValueError:
        fail(f"{path} holds {fields}, the window's start and end in ns expected")
    if not start < stop <= end:
        fail(f"window {start} to {stop} ps, the dump ends at {end} ps")
    return start, stop


def closed_bits(group, edge, value, first, width, lane_masks):
    """The bits of a group whose gate is closed at an edge, and whether tile_en alone closed them."""
    if edge - DELAY[group] >= first and value(edge - DELAY[group], ENABLE) == 0:
        return (1 << width) - 1, True
    closed = 0
    if group == "copies":
        for lane, mask in enumerate(lane_masks):
            if not (value(edge - LANE_DELAY, LANE_ENABLE) >> lane) & 1:
                closed |= mask
    return closed, False


def judge(args):
    registers, lanes = operand_registers(args.tile_netlist)
    samples, end = read_dump(args.dump, registers, lanes)
    period = clock_period(samples)
    start, stop = read_window(args.window, end)
    activity = saif_activity(args.activity, registers) if args.activity else None
    groups = list(OPERANDS)
    widths = {group: len(found) for group, found in registers.items()}
    lane_masks = [0] * lanes
    for bit, (_, _, lane) in enumerate(registers["copies"]):
        lane_masks[lane] |= 1 << bit

    table = ["tile  disabled (ns)  stretches  judged edges  symbol  phase  jones  copies  verdict"]
    judged_total = 0
    stretches_total = 0
    toggled = []
    mismatches = []
    boundary = {side: {group: [0, 0] for group in groups} for side in ("before", "after")}
    lane_closed = defaultdict(int)
    for index in range(TILES):
        series = samples[index]
        first = series[0][0]
        last = (end - series[0][1]) // period + first
        origin = series[0][1] - first * period - period // 2
        cycles = held(series, first, last)

        def value(cycle, field):
            return cycles[cycle - first][field]

        def in_window(edge):
            return start < origin + edge * period <= stop

        window_edges = [edge for edge in range(first + 1, last + 1) if in_window(edge)]
        longest = max(DELAY.values())
        if not window_edges or window_edges[0] - longest < first:
            fail(f"tile {index}'s samples start too late to judge the window's first edges")

        # RESET AND SCAN
        for cycle in range(window_edges[0] - longest, window_edges[-1] + 1):
            if value(cycle, RESET) or value(cycle, SCAN):
                fail(f"tile {index} has reset or scan shift active in cycle {cycle}, in or just before the window")

        # STRETCHES
        stretches = []
        for cycle in range(first, last + 1):
            if value(cycle, ENABLE) == 0:
                if stretches and stretches[-1][1] == cycle - 1:
                    stretches[-1][1] = cycle
                else:
                    stretches.append([cycle, cycle])
        stretches = [(low, high) for low, high in stretches
                     if any(in_window(edge) for edge in range(low + min(DELAY.values()), high + longest + 1))]
        disabled = sum(max(0, min(stop, origin + (high + 1) * period) - max(start, origin + low * period))
                       for low, high in stretches)

        # The edges on either side of each stretch, which the enable still opens
        for low, high in stretches:
            for position, group in enumerate(groups):
                for side, edge, open_side in (("before", low + DELAY[group] - 1, low > first),
                                              ("after", high + DELAY[group] + 1, high < last)):
                    if open_side and edge <= last and in_window(edge):
                        boundary[side][group][1] += 1
                        field = FIRST_OPERAND + position
                        if value(edge, field) != value(edge - 1, field):
                            boundary[side][group][0] += 1

        # JUDGED EDGES
        counts = dict.fromkeys(groups, 0)
        totals = dict.fromkeys(groups, 0)
        judged = 0
        for edge in window_edges:
            for position, group in enumerate(groups):
                changed = value(edge, FIRST_OPERAND + position) ^ value(edge - 1, FIRST_OPERAND + position)
                totals[group] += bin(changed).count("1")
                closed, by_tile = closed_bits(group, edge, value, first, widths[group], lane_masks)
                if group == "symbol" and by_tile:
                    judged += 1
                if closed and not by_tile:
                    lane_closed[index] += 1
                changed &= closed
                counts[group] += bin(changed).count("1")
                for bit in range(widths[group]):
                    if (changed >> bit) & 1:
                        toggled.append(f"tile {index} edge at {(origin + edge * period) / 1000:.1f} ns: "
                                       f"{registers[group][bit][0]}")
        judged_total += judged
        stretches_total += len(stretches)
        if not judged:
            verdict = "not disabled"
        elif sum(counts.values()):
            verdict = "TOGGLES"
        else:
            verdict = "quiet"
        table.append(f"{index:4d}  {disabled / 1000:13.1f}  {len(stretches):9d}  {judged:12d}  "
                     f"{counts['symbol']:6d}  {counts['phase']:5d}  {counts['jones']:5d}  {counts['copies']:6d}  "
                     f"{verdict}")

        # ACTIVITY FILE
        if activity is not None:
            high = sum(max(0, min(stop, origin + (cycle + 1) * period) - max(start, origin + cycle * period))
                       for cycle in range(first, last + 1) if value(cycle, ENABLE))
            counted = activity.get(index, {})
            if counted.get("nets", 0) != sum(widths.values()):
                fail(f"the activity file holds {counted.get('nets', 0)} operand nets of tile {index}, "
                     f"{sum(widths.values())} expected")
            found = {group: counted.get(group, 0) for group in groups}
            if found != totals or counted.get("high", -1) != high:
                mismatches.append(f"tile {index}: dump {totals}, tile_en high {high} ps; "
                                  f"activity file {found}, tile_en high {counted.get('high')} ps")

    lines = table
    lines.append(f"operand registers per tile: {sum(widths.values())} "
                 f"({', '.join(f'{group} {width}' for group, width in widths.items())}), "
                 f"window {start / 1000:.1f} to {stop / 1000:.1f} ns ({(stop - start) / 1000:.1f} ns), "
                 f"clock {period / 1000:.2f} ns")
    for side, words in (("before", "last open edge before a stretch"), ("after", "first open edge after one")):
        lines.append(f"{words}, loads in: "
                     + ", ".join(f"{group} {boundary[side][group][0]} of {boundary[side][group][1]}"
                                 for group in groups))
    if lane_closed:
        lines.append("copy edges closed by lane_en alone: "
                     + ", ".join(f"tile {index} {count}" for index, count in sorted(lane_closed.items())))
    else:
        lines.append("lane_en: every lane enabled wherever its tile was")
    if activity is None:
        lines.append("activity file not given: the dump's counts were not compared with it")
    elif not mismatches:
        lines.append("activity file: every tile's operand toggles and tile_en high time in the window agree")
    lines += mismatches
    lines += toggled[:20]
    if len(toggled) > 20:
        lines.append(f"and {len(toggled) - 20} more toggles")
    report = "\n".join(lines)
    print(report)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report + "\n")

    # VERDICT
    faults = []
    if mismatches:
        faults.append(f"the dump and the activity file disagree on {len(mismatches)} tiles")
    if judged_total == 0:
        faults.append("no tile was disabled inside the window, so nothing was judged")
    if toggled:
        faults.append(f"{len(toggled)} operand toggles on edges where the tile was disabled")
    if faults:
        fail(", and ".join(faults))
    print(f"toggle check: PASS, {stretches_total} disabled stretches in {TILES} tiles, "
          f"{judged_total} disabled edges judged, no operand toggles")


def main():
    parser = argparse.ArgumentParser(
        description="Operand toggles of disabled tiles, from the tracking run on the routed netlists.",
        epilog=RULE, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    bind = commands.add_parser("bind", help="write the bind file that puts the probe into every tile copy")
    bind.add_argument("tile_netlist")
    bind.add_argument("output")
    bind.set_defaults(run=write_bind)
    check = commands.add_parser("judge", help="judge the operand dump of a run",
                                epilog=RULE, formatter_class=argparse.RawDescriptionHelpFormatter)
    check.add_argument("dump", help="operand dump of the run, from the probes")
    check.add_argument("tile_netlist")
    check.add_argument("--window", required=True, help="the window's start and end in ns, as one line")
    check.add_argument("--activity", help="activity file of the same window, whose operand toggle counts and "
                       "tile_en high times must agree with the dump's")
    check.add_argument("--report", help="table of counts per tile")
    check.set_defaults(run=judge)
    args = parser.parse_args()
    try:
        args.run(args)
    except FileNotFoundError as error:
        fail(f"{error.filename} is missing")


if __name__ == "__main__":
    main()
