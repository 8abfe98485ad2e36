#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict


def read_cells(path):
    with open(path) as handle:
        return {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}


def read_signoff_setup(path):
    """Worst sign-off setup slack in ps of each endpoint, from the slack rows."""
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != "max":
                continue
            slack = float(fields[4]) * 1000.0
            end = fields[5]
            worst[end] = min(slack, worst.get(end, slack))
    if not worst:
        raise ValueError(f"{path}: no setup slack rows")
    return worst


def power(row):
    return sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))


def number(text):
    return None if text in ("-", "") else float(text)


def group_of(end):
    """Unit of a path's end: the top unit, a tile input, a port or the tile's own unit."""
    if end in ("-", ""):
        return "untimed"
    if "/" in end and end.startswith("g_tile"):
        return "tile inputs (" + end.split("/")[-1].split("[")[0] + ")"
    if "/" not in end:
        return "output ports (" + end.split("[")[0] + ")"
    unit = end.split(".")[0].split("/")[0]
    return re.sub(r"\[\d+\]", "[*]", unit)


def change_kind(before, after):
    old = re.match(r"^([A-Za-z0-9]+?)(x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$", before)
    new = re.match(r"^([A-Za-z0-9]+?)(x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$", after)
    if not old or not new:
        return "other"
    kinds = []
    if old.group(3) != new.group(3):
        kinds.append("threshold")
    if old.group(2) != new.group(2):
        kinds.append("drive")
    return "+".join(kinds) or "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="cells before the recovery")
    parser.add_argument("--after", required=True, help="cells after the recovery")
    parser.add_argument("--signoff", required=True, help="sign-off slack rows at SS")
    parser.add_argument("--floor", type=float, required=True, help="2.4 sign-off setup floor of the level, ps")
    parser.add_argument("--copies", type=int, default=1, help="copies of the level in the chip")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        before = read_cells(args.before)
        after = read_cells(args.after)
        signoff = read_signoff_setup(args.signoff)
    except (OSError, ValueError, KeyError) as error:
        print(f"recovery saving: {error}")
        return 2
    if set(before) != set(after):
        print(f"recovery saving: the cell lists differ ({len(before)} and {len(after)} cells)")
        return 2

    # CHANGES BY GROUP

    groups = defaultdict(lambda: {"cells": 0, "saved": 0.0, "taken": 0.0, "worst_after": None,
                                  "under": 0, "under_saved": 0.0, "kinds": defaultdict(int)})
    total_before = sum(power(row) for row in before.values())
    total_after = sum(power(row) for row in after.values())
    changed = 0
    for name, old in before.items():
        new = after[name]
        if old["master"] == new["master"]:
            continue
        changed += 1
        end = new["setup_end"]
        group = groups[group_of(end)]
        group["cells"] += 1
        group["saved"] += power(old) - power(new)
        group["kinds"][change_kind(old["master"], new["master"])] += 1
        slack_old, slack_new = number(old["setup_ss"]), number(new["setup_ss"])
        if slack_old is not None and slack_new is not None:
            group["taken"] = max(group["taken"], slack_old - slack_new)
            if group["worst_after"] is None or slack_new < group["worst_after"]:
                group["worst_after"] = slack_new
        if end in signoff and signoff[end] < args.floor:
            group["under"] += 1
            group["under_saved"] += power(old) - power(new)

    print(f"recovery of the {args.label}: {changed:,} cells changed, own cells {total_before * 1e3:.3f} mW "
          f"before and {total_after * 1e3:.3f} mW after at SS on the workload's activity, "
          f"saving {(total_before - total_after) * 1e6:.1f} uW"
          + (f" ({(total_before - total_after) * 1e3 * args.copies:.3f} mW over {args.copies} copies)"
             if args.copies > 1 else ""))
    print(f"{'group (end of the worst setup path)':<40} {'cells':>6} {'saved uW':>9} {'most taken':>10} "
          f"{'worst after':>11} {'under floor':>11} {'their uW':>9}  moves")
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["saved"]):
        worst = "-" if group["worst_after"] is None else f"{group['worst_after']:.1f}"
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(group["kinds"].items()))
        print(f"{name:<40} {group['cells']:>6,} {group['saved'] * 1e6:>9.1f} {group['taken']:>10.1f} "
              f"{worst:>11} {group['under']:>11,} {group['under_saved'] * 1e6:>9.1f}  {kinds}")
    under = sum(group["under"] for group in groups.values())
    under_saved = sum(group["under_saved"] for group in groups.values())
    print(f"changed cells whose worst setup path ends under the {args.floor:+.1f} ps sign-off floor: "
          f"{under:,}, saving {under_saved * 1e6:.1f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
