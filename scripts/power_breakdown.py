#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from power_ratios import groups
from saif_pins import cells

TOLERANCE = 0.001
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(S?DFF|SDF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TREE_NAME = re.compile(r"^(clkbuf|clkload)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"(x[p\d]+\w*?)_ASAP7")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
CLASSES = ["tree buffers", "clock gates", "flop clock pins", "flop internal", "combinational internal",
           "net switching", "leakage"]

# Registers and clock gates by unit, first match wins. A cell of no unit
# fails the run, so a renamed register shows up here.
LANE = r"^g_lane\[(\d+)\]\.u_lane\."
TILE_UNITS = [
    (r"^spare_", "spares"),
    (r"^u_phase_rotator\.", "phase rotator"),
    (LANE + r"(phase_rotated|[xy]_[iq]_(cos|sin|out)|u_(copy|product|jones)_gate)\b", "Jones rotation, lane {0}"),
    (LANE + r"([xy]_[iq]_error|u_error_gate)\b", "slicer"),
    (LANE + r"([xy]_[iq]_square|distance|metric|block_metric|u_(square|distance|metric|block)_gate)\b",
     "distance and block sums"),
    (LANE + r"(window_sum|prepared|u_(window|prepared)_gate)\b", "window"),
    (r"^(u_ctrl|u_lane_select)\.", "control"),
]
TOP_UNITS = [
    (r"^spare_", "spares"),
    (r"^g_tile\[\d+\]\.u_tile(/|$)", "tile copies"),
    (r"^u_spine_[01]\.", "spines"),
    (r"^u_symbol_buffer\.", "symbol buffer"),
    (r"^u_select\.", "selection"),
    (r"^u_loop_filter\.", "filter"),
    (r"^u_derotator\.", "derotator"),
    (r"^u_egress\.", "egress"),
    (r"^(u_ingress|u_broadcast)\.", "ingress and broadcast"),
    (r"^u_metric_history\.", "metric history"),
    (r"^(u_regs|u_apb_slave|u_\w+_sync)\.", "registers and APB"),
]
TILE_ORDER = ["phase rotator"] + [f"Jones rotation, lane {lane}" for lane in range(4)] + \
    ["slicer", "distance and block sums", "window", "control", "tree", "spares", "ports"]
TOP_ORDER = ["spines", "symbol buffer", "selection", "filter", "derotator", "egress", "ingress and broadcast",
             "metric history", "registers and APB", "tree", "spares", "ports", "tile copies"]


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["instance", "cell"]:
            fail(f"{path} is not a table of instances")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                fail(f"{path} line {number}: {len(words)} columns, not 7")
            name = words[0].replace("\\", "")
            clock_pin = None if words[6] == "-" else float(words[6])
            rows[name] = (words[1], *map(float, words[2:6]), clock_pin)
    return rows


def ports(netlist, module):
    text = Path(netlist).read_text()
    start = text.find(f"module {module} ")
    body = text[start:text.find("endmodule", start)]
    found = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    return found


class Netlist:
    """Cells of one module with the drivers and loads of each net."""

    def __init__(self, path, module, block_outputs=None):
        self.cells = {name: (master, pins) for master, name, pins in cells(path, module)}
        self.ports = ports(path, module)
        self.block_outputs = block_outputs or set()
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins:
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master == "cpr_tile":
            return pin.split("[")[0] in self.block_outputs
        if MACRO.match(master):
            return pin.startswith("rd_out")
        return pin in OUTPUTS

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins if self.is_output(master, pin)]

    def inputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins if not self.is_output(master, pin)]

    def tree(self, clock_ports):
        """Cells on clock nets ahead of the flops, clock gates excluded."""
        found = set()
        work = [net for net in clock_ports]
        seen = set(work)
        while work:
            net = work.pop()
            for name, pin in self.loads.get(net, []):
                master = self.cells[name][0]
                if FLOP.match(master) or MACRO.match(master) or master == "cpr_tile" or name.startswith("spare_"):
                    continue
                if GATE.match(master):
                    if pin != "CLK":
                        continue
                else:
                    found.add(name)
                for output in self.outputs(name):
                    if output not in seen:
                        seen.add(output)
                        work.append(output)
        found.update(name for name in self.cells if TREE_NAME.match(name))
        return found


def unit_of(name, rules):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def attribute(netlist, rules, tree):
    """Unit shares of every cell. Registers, clock gates and spares go by
    name; every other cell by the registers that its output reaches."""
    sys.setrecursionlimit(100000)
    fixed = {}
    for name, (master, pins) in netlist.cells.items():
        if name in tree:
            fixed[name] = "tree"
        elif name.startswith("spare_") or FLOP.match(master) or GATE.match(master) or master == "cpr_tile":
            unit = unit_of(name, rules)
            if unit is None:
                fail(f"no unit for {name} ({master})")
            fixed[name] = unit
    forward_memo = {}
    backward_memo = {}

    def forward(net):
        if net in forward_memo:
            return forward_memo[net]
        forward_memo[net] = frozenset()
        reached = set()
        for name, pin in netlist.loads.get(net, []):
            master = netlist.cells[name][0]
            if name in fixed:
                if (FLOP.match(master) or GATE.match(master)) and pin not in ("CLK",):
                    reached.add(fixed[name])
            elif not MACRO.match(master):
                for output in netlist.outputs(name):
                    reached |= forward(output)
        forward_memo[net] = frozenset(reached)
        return forward_memo[net]

    def backward(net):
        if net in backward_memo:
            return backward_memo[net]
        backward_memo[net] = frozenset()
        driver = netlist.drivers.get(net)
        reached = set()
        if driver:
            name, pin = driver
            master = netlist.cells[name][0]
            if name in fixed:
                if FLOP.match(master):
                    reached.add(fixed[name])
            elif not MACRO.match(master):
                for source in netlist.inputs(name):
                    reached |= backward(source)
        backward_memo[net] = frozenset(reached)
        return backward_memo[net]

    shares = {}
    rules_used = defaultdict(int)
    for name, (master, pins) in netlist.cells.items():
        if not pins:
            continue
        if name in fixed:
            shares[name] = {fixed[name]: 1.0}
            continue
        units = set()
        for output in netlist.outputs(name):
            units |= forward(output)
        rule = "forward"
        if not units:
            for source in netlist.inputs(name):
                units |= backward(source)
            rule = "backward"
        if not units:
            units = {"ports"}
            rule = "ports"
        rules_used[rule] += 1
        shares[name] = {unit: 1.0 / len(units) for unit in units}
    return shares, dict(rules_used)


def symbol_energy(log):
    text = Path(log).read_text()
    period = re.search(r"clk period (\S+) ns", text)
    throughput = re.search(r"FIGURE throughput_symbols_per_cycle (\S+)", text)
    if not period or not throughput:
        fail(f"no clock period or throughput in {log}")
    return float(period.group(1)), 1.0 / float(throughput.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with instances.tsv and power.rpt of one level")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--log", required=True, help="log of the workload run, with its clock period")
    parser.add_argument("--window", required=True, help="the workload's window, start and end in ns")
    parser.add_argument("--label", required=True, help="name of the layouts in the tables")
    parser.add_argument("--beside", help="breakdown.json of another run, printed beside a symbol at a time")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    rows = read_table(folder / "instances.tsv")
    report = groups(folder / "power.rpt")
    timer_total = 1e3 * report["Total"][3]
    macro_total = 1e3 * report.get("Macro", [0.0] * 4)[3]
    period, cycles = symbol_energy(args.log)
    start, end = Path(args.window).read_text().split()

    tile = Netlist(args.tile_netlist, "cpr_tile")
    tile_tree = tile.tree(["clk"])
    tile_shares, tile_rules = attribute(tile, TILE_UNITS, tile_tree)
    if args.level == "tile":
        netlist, tree, shares, rules_used, order = tile, tile_tree, tile_shares, tile_rules, TILE_ORDER
    else:
        if not args.top_netlist:
            fail("the top needs --top-netlist")
        outputs = {name.split("[")[0] for name, direction in tile.ports.items() if direction == "output"}
        netlist = Netlist(args.top_netlist, "cpr_top", outputs)
        tree = netlist.tree(["clk", "pclk"])
        shares, rules_used = attribute(netlist, TOP_UNITS, tree)
        order = TOP_ORDER

    # CLASSES AND UNITS
    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: [0.0] * 4)
    by_flavour = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_drive = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = []
    sram = 0.0
    for name, (master, internal, switching, leakage, total, clock_pin) in rows.items():
        copy, _, local = name.partition("/")
        in_copy = args.level == "top" and bool(local)
        cell_tree = (local in tile_tree) if in_copy else (name in tree)
        if MACRO.match(master):
            sram += 1e3 * total
            continue
        if FLOP.match(master):
            if clock_pin is None:
                fail(f"{name} is a flop without its clock-pin share")
            by_class["flop clock pins"] += 1e3 * clock_pin
            by_class["flop internal"] += 1e3 * (internal - clock_pin)
        elif GATE.match(master):
            by_class["clock gates"] += 1e3 * internal
        elif cell_tree:
            by_class["tree buffers"] += 1e3 * internal
        else:
            by_class["combinational internal"] += 1e3 * internal
            if not in_copy:
                flavour = FLAVOUR.search(master)
                drive = DRIVE.search(master)
                for table, key in ((by_flavour, flavour.group(1) if flavour else "?"),
                                   (by_drive, drive.group(1) if drive else "?")):
                    table[key][0] += 1
                    table[key][1] += 1e3 * internal
                    table[key][2] += 1e3 * switching
                    table[key][3] += 1e3 * leakage
        by_class["net switching"] += 1e3 * switching
        by_class["leakage"] += 1e3 * leakage

        if in_copy:
            unit_shares = {"tile copies": 1.0}
        elif name in shares:
            unit_shares = shares[name]
        else:
            missing.append(name)
            continue
        for unit, share in unit_shares.items():
            values = by_unit[unit]
            for index, value in enumerate((internal, switching, leakage, total)):
                values[index] += 1e3 * share * value

    if missing:
        fail(f"{len(missing)} cells of the table are not in the netlist, for example {missing[0]}")

    # CHECK
    cells_total = timer_total - macro_total
    class_sum = sum(by_class.values())
    unit_sum = sum(values[3] for values in by_unit.values())
    errors = []
    for label, value in (("classes", class_sum), ("units", unit_sum)):
        if abs(value - cells_total) > TOLERANCE * cells_total:
            errors.append(f"{label} add up to {value:.4f} mW, the timer's total of the cells is {cells_total:.4f} mW")
    if abs(sram - macro_total) > TOLERANCE * max(macro_total, 1e-9) and macro_total > 0:
        errors.append(f"SRAMs {sram:.4f} mW in the table, {macro_total:.4f} mW in the timer's report")

    energy = period * cycles
    lines = [f"power breakdown of the {args.level}, {args.label}, window {start}-{end} ns, "
             f"period {period:.3f} ns, {cycles:g} cycle a symbol",
             f"{len(rows)} cells in the table, cells {cells_total:.3f} mW ({cells_total * energy:.2f} pJ a symbol)"
             + (f", SRAMs {macro_total:.3f} mW" if macro_total else ""), ""]
    beside = json.loads(Path(args.beside).read_text()) if args.beside else None
    head = f"{'class':28s} {'mW':>8s} {'share':>7s} {'pJ/sym':>8s}"
    if beside:
        head += f" {beside['label'] + ' pJ':>10s} {'change':>8s}"
    lines.append(head)
    for name in CLASSES:
        value = by_class[name]
        line = f"{name:28s} {value:8.3f} {100 * value / cells_total:6.1f}% {value * energy:8.3f}"
        if beside:
            other = beside["classes"].get(name, 0.0)
            line += f" {other:10.3f} {value * energy - other:+8.3f}"
        lines.append(line)
    line = f"{'total':28s} {class_sum:8.3f} {100 * class_sum / cells_total:6.1f}% {class_sum * energy:8.3f}"
    if beside:
        line += f" {beside['total']:10.3f} {class_sum * energy - beside['total']:+8.3f}"
    lines += [line, ""]

    head = f"{'unit':28s} {'mW':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'share':>7s} {'pJ/sym':>8s}"
    if beside:
        head += f" {beside['label'] + ' pJ':>10s} {'change':>8s}"
    lines.append(head)
    extra = sorted(unit for unit in by_unit if unit not in order)
    for unit in order + extra:
        values = by_unit.get(unit, [0.0] * 4)
        line = (f"{unit:28s} {values[3]:8.3f} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} "
                f"{100 * values[3] / cells_total:6.1f}% {values[3] * energy:8.3f}")
        if beside:
            other = beside["units"].get(unit, 0.0)
            line += f" {other:10.3f} {values[3] * energy - other:+8.3f}"
        lines.append(line)
    lines.append(f"cells by attribution: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules_used.items())))
    lines.append("")

    for title, table in (("flavour", by_flavour), ("drive", by_drive)):
        lines.append(f"{'combinational, ' + title:28s} {'cells':>6s} {'mW':>8s} {'internal':>9s} {'switching':>9s} "
                     f"{'leakage':>8s}")
        for key in sorted(table, key=lambda key: -sum(table[key][1:])):
            count, internal, switching, leakage = table[key]
            lines.append(f"{key:28s} {count:6d} {internal + switching + leakage:8.3f} {internal:9.3f} "
                         f"{switching:9.3f} {leakage:8.3f}")
        lines.append("")

    lines += [f"FAIL: {error}" for error in errors] or [
        f"classes and units add up to the timer's total within {100 * TOLERANCE:g}%: pass"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    summary = {"label": args.label, "total": class_sum * energy,
               "classes": {name: by_class[name] * energy for name in CLASSES},
               "units": {unit: values[3] * energy for unit, values in by_unit.items()}}
    Path(args.report).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
