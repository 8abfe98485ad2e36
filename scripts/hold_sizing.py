#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from collections import defaultdict

from cell_accounting import HOLD_CLASSES, InputError, hold_class, read_hold_paths

TOP_FLOOR = 10.1                        # ps, top hold at FF, sign-off
FLAT_FLOOR = 9.3                        # ps, flat hold at FF
REPAIR_MARGIN = 20.0                    # ps, the top's hold_margin


def read_signoff_hold(path):
    """Worst sign-off hold slack in ps of each endpoint."""
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[:3] != ["slack", "min", "hold"]:
                continue
            slack = float(fields[4]) * 1000.0
            worst[fields[5]] = min(slack, worst.get(fields[5], slack))
    if not worst:
        raise InputError(f"{path}: no hold slack rows")
    return worst


def read_table(path, key):
    with open(path) as handle:
        return {row[key]: row for row in csv.DictReader(handle, delimiter="\t")}


def spread(values):
    if not values:
        return "-"
    return f"{min(values):.1f} / {statistics.median(values):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="hold paths at FF on the routed top")
    parser.add_argument("--setup", required=True, help="the same at SS, setup")
    parser.add_argument("--flat", required=True, help="hold paths at FF, both netlists")
    parser.add_argument("--signoff", required=True, help="sign-off slack rows at FF")
    parser.add_argument("--power", required=True, help="sign-off power by instance")
    parser.add_argument("--registers", required=True, help="port paths and tile inputs of the end registers")
    parser.add_argument("--stage", help="cells after the hold repair of the global route stage")
    parser.add_argument("--own-mw", type=float, required=True, help="the top's own cells at sign-off")
    parser.add_argument("--signoff-setup", help="sign-off slack rows at SS")
    parser.add_argument("--setup-floor", type=float, default=28.0, help="the top's setup floor at sign-off, ps")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        final = read_hold_paths(args.final)
        setup = read_hold_paths(args.setup)
        flat = read_hold_paths(args.flat)
        signoff = read_signoff_hold(args.signoff)
        power = read_table(args.power, "instance")
        registers = read_table(args.registers, "register")
        stage = read_table(args.stage, "instance") if args.stage else {}
    except (OSError, InputError, KeyError) as error:
        print(f"hold sizing: {error}")
        return 2
    missing = [name for name in final if name not in setup or name not in flat or name not in power]
    if missing:
        print(f"hold sizing: {len(missing)} buffers lack a setup, flat or power row, such as {missing[:3]}")
        return 2

    # PER CLASS

    rows = defaultdict(list)
    for name, row in final.items():
        rows[hold_class(row)].append(name)

    print(f"hold buffers of the {args.label} by class")
    print(f"{'class':<18} {'cells':>6} {'area':>6} {'leak uW':>7} {'switch uW':>9} {'total uW':>8} "
          f"{'hold FF':>13} {'without':>13} {'chain':>6} {'flat FF':>13} {'setup SS':>13}")
    totals = defaultdict(float)
    for kind, label, reason in HOLD_CLASSES:
        names = rows.get(kind, [])
        if not names:
            continue
        leak = sum(float(power[name]["leakage_w"]) for name in names) * 1e6
        switch = sum(float(power[name]["switching_w"]) for name in names) * 1e6
        total = sum(float(power[name]["total_w"]) for name in names) * 1e6
        area = sum(float(final[name]["area"]) for name in names)
        totals["cells"] += len(names)
        totals["total"] += total
        hold = [float(final[name]["slack"]) for name in names]
        without = [float(final[name]["slack"]) - float(final[name]["chain_delay"]) for name in names]
        chain = statistics.median(float(final[name]["chain_delay"]) for name in names)
        flat_hold = [float(flat[name]["slack"]) for name in names]
        setup_slack = [float(setup[name]["slack"]) for name in names]
        print(f"{kind:<18} {len(names):>6,} {area:>6.1f} {leak:>7.1f} {switch:>9.1f} {total:>8.1f} "
              f"{spread(hold):>13} {spread(without):>13} {chain:>6.1f} {spread(flat_hold):>13} "
              f"{spread(setup_slack):>13}")
    print(f"all hold buffers: {int(totals['cells']):,}, {totals['total']:.1f} uW of the own cells' "
          f"{args.own_mw:.2f} mW ({100.0 * totals['total'] / 1000.0 / args.own_mw:.1f}%)")
    print("slacks in ps as worst / median through each buffer; without: the hold slack less the delay of "
          "the hold chain on the path")

    # REPAIR TO SIGN-OFF

    print()
    print(f"{'class':<18} {'repair left':>13} {'sign-off':>13} {'loss':>13} {'needed':>7} "
          f"{'removable':>9} {'their uW':>8} {'movable ends':>12}")
    saved_total = 0.0
    removable_total = 0
    for kind, label, reason in HOLD_CLASSES:
        names = rows.get(kind, [])
        if not names:
            continue
        left, closed, losses = [], [], []
        by_end = defaultdict(list)
        for name in names:
            end = final[name]["end"]
            by_end[end].append(name)
            if end in signoff:
                closed.append(signoff[end])
            if name in stage and stage[name]["hold_ff"] != "-":
                left.append(float(stage[name]["hold_ff"]))
                # The loss counts where the repair sized the chain, within
                # 10 ps of its margin.
                if end in signoff and float(stage[name]["hold_ff"]) <= REPAIR_MARGIN + 10.0:
                    losses.append(float(stage[name]["hold_ff"]) - signoff[end])
        worst_loss = max(losses) if losses else None
        needed = TOP_FLOOR + worst_loss if worst_loss is not None else None

        # Buffers a path could lose and still meet the floors at sign-off
        # and flat, at the mean delay of its own chain.
        removable = 0
        saved = 0.0
        for end, members in by_end.items():
            if end not in signoff:
                continue
            sample = final[members[0]]
            length = int(sample["chain_length"])
            if length == 0:
                continue
            step = float(sample["chain_delay"]) / length
            spare = min(signoff[end] - TOP_FLOOR, float(flat[members[0]]["slack"]) - FLAT_FLOOR)
            count = max(0, min(len(members), int(spare // step))) if step > 0 else 0
            removable += count
            members = sorted(members, key=lambda name: -float(power[name]["total_w"]))
            saved += sum(float(power[name]["total_w"]) for name in members[:count]) * 1e6
        removable_total += removable
        saved_total += saved

        movable = 0
        for name in names:
            register = final[name]["end"].rsplit("/", 1)[0]
            flags = registers.get(register)
            if flags and flags["from_port"] == "0" and flags["to_port"] == "0" and flags["into_tile"] == "0":
                movable += 1
        loss_text = "-" if not losses else f"{max(losses):.1f} / {statistics.median(losses):.1f}"
        needed_text = "-" if needed is None else f"{needed:.1f}"
        print(f"{kind:<18} {spread(left):>13} {spread(closed):>13} {loss_text:>13} {needed_text:>7} "
              f"{removable:>9,} {saved:>8.1f} {movable:>12,}")
    print(f"removable in all: {removable_total:,} buffers, {saved_total:.1f} uW, "
          f"{100.0 * saved_total / 1000.0 / args.own_mw:.2f}% of the own cells' {args.own_mw:.2f} mW")
    print("repair left: hold slack through the buffer after the global route stage's repair; loss: that "
          "less sign-off at its worst end, worst and median, where the repair left at most 30 ps; needed: the "
          "top floor plus the worst loss")

    # UNDER THE SETUP FLOORS

    if args.signoff_setup:
        setup_signoff = read_signoff_setup(args.signoff_setup)
        under = defaultdict(int)
        ends = set()
        for name, row in setup.items():
            end = row["end"]
            if end in setup_signoff and setup_signoff[end] < args.setup_floor:
                under[hold_class(final[name])] += 1
                ends.add(end)
        parts = ", ".join(f"{kind} {count:,}" for kind, count in sorted(under.items()))
        print(f"hold buffers on setup paths whose end is under the {args.setup_floor:+.1f} ps sign-off floor "
              f"at SS: {sum(under.values()):,} on {len(ends):,} ends ({parts or 'none'})")
    return 0


def read_signoff_setup(path):
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[:3] != ["slack", "max", "setup"]:
                continue
            slack = float(fields[4]) * 1000.0
            worst[fields[5]] = min(slack, worst.get(fields[5], slack))
    return worst


if __name__ == "__main__":
    sys.exit(main())
