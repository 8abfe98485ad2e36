#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import toggle_check  # noqa: E402

PERIOD = 800
CYCLES = 160
LANES = 4
WINDOW = (16.0, 112.0)
WIDTHS = {"symbol": 32, "phase": 16, "jones": 64, "copies": 128}
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "toggle_check.py")


def flop_names():
    names = {"symbol": [f"u_ctrl.symbol[{bit}]" for bit in range(32)],
             "phase": [f"u_ctrl.tile_{part}[{bit}]" for part in ("cos", "sin") for bit in range(8)],
             "jones": [f"u_ctrl.lane_{part}[{bit}]" for part in ("cos", "sin") for bit in range(32)],
             "copies": [f"g_lane[{lane}].u_lane.phase_rotated[{bit}]" for lane in range(LANES) for bit in range(32)]}
    return names


def write_netlist(path, names):
    lines = ["module cpr_tile (clk, rst, scan_en, tile_en, lane_en);", " input clk;", " input rst;",
             " input scan_en;", " input tile_en;", f" input [{LANES - 1}:0] lane_en;"]
    number = 0
    for group in WIDTHS:
        for name in names[group]:
            number += 1
            lines += [f" SDFHx1_ASAP7_75t_R \\{name}$_DFF_P_  (.CLK(clk),", f"    .QN(_{number:05d}_),",
                      "    .D(1'b0),", "    .SE(scan_en),", "    .SI(1'b0));"]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def schedule(tile, every=False):
    """tile_en per cycle: a few tiles switch in and out, the rest stay off."""
    if every:
        return [1] * (CYCLES + 1)
    enabled = [0] * (CYCLES + 1)
    spans = {0: [(1, 30), (70, 90)], 1: [(1, 60)], 4: [(1, CYCLES)], 5: [(40, CYCLES)], 15: [(1, 24)]}
    for first, last in spans.get(tile, []):
        for cycle in range(first, last + 1):
            enabled[cycle] = 1
    return enabled


def simulate(enabled, lane_en, generator):
    """Register values per cycle, loading on every edge that the tile's rule leaves open."""
    values = {group: [0] * (CYCLES + 1) for group in WIDTHS}
    for group in WIDTHS:
        values[group][1] = generator.getrandbits(WIDTHS[group])
    for edge in range(2, CYCLES + 1):
        for group in WIDTHS:
            values[group][edge] = values[group][edge - 1]
        if edge > 2 and enabled[edge - 2]:
            values["symbol"][edge] = generator.getrandbits(32)
            if edge % 7 == 0:
                values["phase"][edge] = generator.getrandbits(16)
                values["jones"][edge] = generator.getrandbits(64)
        if edge > 4 and enabled[edge - 4]:
            for lane in range(LANES):
                if (lane_en[edge - 2] >> lane) & 1:
                    mask = ((1 << 32) - 1) << (32 * lane)
                    values["copies"][edge] = (values["copies"][edge] & ~mask) | (generator.getrandbits(128) & mask)
    return values


def write_dump(path, nets, changes=None, tiles=range(16), cut=False, resets=(), every=False, garble=False):
    """The dump as the probes write it, with changes[(tile, group)] = (edge, bit) flipped from that edge on.
    Returns each tile's tile_en and register values per cycle."""
    generator = random.Random(1)
    changes = changes or {}
    lines = []
    runs = {}
    for tile in tiles:
        scope = f"cpr_activity_tb.bench.dut.g_tile[{tile}].u_tile.u_operand_probe"
        enabled = schedule(tile, every)
        lane_en = [0b0111 if (tile, "lane3") in changes and cycle >= 50 else 0b1111 for cycle in range(CYCLES + 1)]
        values = simulate(enabled, lane_en, generator)
        for (target, group), (edge, bit) in changes.items():
            if target == tile and group in WIDTHS:
                for cycle in range(edge, CYCLES + 1):
                    values[group][cycle] ^= 1 << bit
        runs[tile] = (enabled, values)
        lines.append(f"probe {scope} nets {nets} widths {LANES} 32 16 64 128")
        written = None
        for cycle in range(1, CYCLES + 1):
            reset = 1 if (tile, cycle) in resets else 0
            text = (f"{reset} 0 {enabled[cycle]} {lane_en[cycle]:01x} {values['symbol'][cycle]:08x} "
                    f"{values['phase'][cycle]:04x} {values['jones'][cycle]:016x} {values['copies'][cycle]:032x}")
            if text != written:
                lines.append(f"{cycle} {cycle * PERIOD} {scope} {text}")
                written = text
    if not cut:
        lines.append(f"end {CYCLES * PERIOD + 400}")
    if garble:
        lines[40] = lines[40][:60]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return runs


def write_activity(path, runs, names, extra=None):
    """The activity file of the window as the window script writes it, with extra[(tile, net)] toggles added."""
    start, stop = (round(value * 1000) for value in WINDOW)
    edges = [edge for edge in range(2, CYCLES + 1) if start < edge * PERIOD - PERIOD // 2 <= stop]
    extra = extra or {}
    lines = ["(SAIFILE", f"(DURATION {stop - start})", " (INSTANCE cpr_activity_tb", "  (INSTANCE bench",
             "   (INSTANCE dut"]
    for tile, (enabled, values) in sorted(runs.items()):
        high = sum(max(0, min(stop, (cycle + 1) * PERIOD - PERIOD // 2) - max(start, cycle * PERIOD - PERIOD // 2))
                   for cycle in range(1, CYCLES + 1) if enabled[cycle])
        lines += [f"    (INSTANCE g_tile[{tile}].u_tile", "     (NET",
                  f"      (tile_en (T0 {stop - start - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC 0))"]
        number = 0
        for group in WIDTHS:
            for bit in range(len(names[group])):
                number += 1
                toggles = sum((values[group][edge] ^ values[group][edge - 1]) >> bit & 1 for edge in edges)
                toggles += extra.get((tile, number), 0)
                lines.append(f"      (_{number:05d}_ (T0 0) (T1 0) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
        lines += ["     )", "    )"]
    lines += ["   )", "  )", " )", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="The toggle check on small made-up dumps, each with one fault.")
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    names = flop_names()
    netlist = os.path.join(args.folder, "cpr_tile.v")
    write_netlist(netlist, names)
    registers, _ = toggle_check.operand_registers(netlist)
    nets = toggle_check.checksum(registers)
    window = os.path.join(args.folder, "window")
    with open(window, "w") as handle:
        handle.write(f"{WINDOW[0]} {WINDOW[1]}\n")

    # Tile 0 is disabled in cycles 31 to 69, and its input gate closes at
    # edges 33 to 71, its copies' gate at edges 35 to 73.
    cases = [
        ("clean, every open edge loads", {}, {}, "PASS"),
        ("symbol load on the first closed edge", {"changes": {(0, "symbol"): (33, 5)}}, {},
         "tile 0 edge at 26.0 ns: u_ctrl.symbol[5]"),
        ("phase load on the last closed edge", {"changes": {(0, "phase"): (71, 2)}}, {},
         "tile 0 edge at 56.4 ns: u_ctrl.tile_cos[2]"),
        ("copy load on the first closed edge", {"changes": {(0, "copies"): (35, 40)}}, {},
         "g_lane[1].u_lane.phase_rotated[8]"),
        ("copy load on the last open edge", {"changes": {(0, "copies"): (34, 40)}}, {}, "PASS"),
        ("Jones load in a tile disabled throughout", {"changes": {(9, "jones"): (60, 63)}}, {},
         "tile 9 edge at 47.6 ns: u_ctrl.lane_sin[31]"),
        ("lane 3 off, its copies quiet", {"changes": {(4, "lane3"): (0, 0)}}, {}, "PASS"),
        ("lane 3 off, one of its copies loads", {"changes": {(4, "lane3"): (0, 0), (4, "copies"): (80, 100)}}, {},
         "g_lane[3].u_lane.phase_rotated[4]"),
        ("toggle outside the window", {"changes": {(9, "symbol"): (150, 1)}}, {}, "PASS"),
        ("dump cut short", {"cut": True}, {}, "no closing line"),
        ("tile 7 missing", {"tiles": [tile for tile in range(16) if tile != 7]}, {}, "16 expected"),
        ("dump of another netlist", {"nets": "00000000"}, {}, "do not belong together"),
        ("reset in the window", {"resets": {(3, 50)}}, {}, "reset or scan shift"),
        ("window past the dump", {}, {"window": (16.0, 400.0)}, "the dump ends at"),
        ("every tile enabled throughout", {"every": True}, {}, "nothing was judged"),
        ("a line cut short", {"garble": True}, {}, "line 41: not a probe, sample or closing line"),
        ("activity file with one toggle more", {}, {"extra": {(2, 7): 1}}, "disagree on 1 tiles"),
    ]
    passed = failed = 0
    for name, dump_options, check_options, expected in cases:
        dump = os.path.join(args.folder, "dump")
        activity = os.path.join(args.folder, "activity.saif")
        runs = write_dump(dump, dump_options.pop("nets", nets), **dump_options)
        write_activity(activity, runs, names, check_options.get("extra"))
        case_window = window
        if "window" in check_options:
            case_window = os.path.join(args.folder, "window.case")
            with open(case_window, "w") as handle:
                handle.write("{} {}\n".format(*check_options["window"]))
        run = subprocess.run([sys.executable, CHECK, "judge", dump, netlist, "--window", case_window,
                              "--activity", activity], capture_output=True, text=True)
        output = run.stdout + run.stderr
        good = (run.returncode == 0) == (expected == "PASS") and expected in output
        passed += good
        failed += not good
        outcome = "passes" if run.returncode == 0 else "fails"
        last = [line for line in output.splitlines() if line.startswith("toggle check")][-1:]
        print(f"{'ok  ' if good else 'MISS'} {name}: {outcome}, {last[0] if last else output.strip()[-120:]}")
        if not good:
            print(output)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
