#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Release 2.4 floors in ps, the worst sign-off slack of 2.2
FLOORS = {
    "cpr_tile": {"setup": 8.0, "hold": 5.6},
    "cpr_top": {"setup": 28.0, "hold": 10.1},
}
CORNERS = {"setup": "SS", "hold": "FF"}
SIDES = {"setup": "max", "hold": "min"}
KINDS = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def bus(name):
    """Pin name with the cell type dropped and the last bit index as [*]."""
    name = re.sub(r"\$[^/]*", "", name)
    return re.sub(r"\[\d+\](?=[^\[]*$)", "[*]", name)


def read_rows(path, check):
    """(slack in ps, endpoint, startpoint) of every row of the check."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
        if fields[1] != SIDES[check] or fields[2] not in KINDS[check]:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise ValueError(f"{path}:{number}: no slack in {line!r}") from None
        if not fields[5] or not fields[6]:
            raise ValueError(f"{path}:{number}: no endpoint or startpoint in {line!r}")
        rows.append((slack, fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path}: no {SIDES[check]} {check} rows")
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Lists every sign-off path under the release floors, by startpoint and endpoint bus.")
    parser.add_argument("--run", required=True, help="sign-off run folder of one design")
    parser.add_argument("--design", required=True, choices=sorted(FLOORS))
    parser.add_argument("--label", default="", help="name of the layout in the listing")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-floor", type=float)
    parser.add_argument("--hold-floor", type=float)
    parser.add_argument("--paths", help="tab-separated list of the paths under a floor")
    parser.add_argument("--against", help="another sign-off run of the design, whose slack at each endpoint is shown")
    parser.add_argument("--against-label", default="other")
    args = parser.parse_args()

    floors = dict(FLOORS[args.design])
    if args.setup_floor is not None:
        floors["setup"] = args.setup_floor
    if args.hold_floor is not None:
        floors["hold"] = args.hold_floor

    lines = []
    table = []
    try:
        for check in ("setup", "hold"):
            corner = CORNERS[check]
            path = Path(args.run) / "timing" / args.mode / corner / "sta.tsv"
            rows = read_rows(path, check)
            other = {}
            if args.against:
                other_path = Path(args.against) / "timing" / args.mode / corner / "sta.tsv"
                other = {endpoint: (slack, startpoint) for slack, endpoint, startpoint in read_rows(other_path, check)}
            under = sorted(row for row in rows if row[0] < floors[check])
            groups = defaultdict(list)
            for slack, endpoint, startpoint in under:
                groups[(bus(startpoint), bus(endpoint))].append((slack, startpoint, endpoint))
            worst = min(rows)[0]
            lines.append(f"{args.label or args.design} {check} at {corner}, floor {floors[check]:+.1f} ps: "
                         f"worst {worst:+.2f} ps of {len(rows)} rows, {plural(len(under), 'path')} under the floor "
                         f"in {plural(len(groups), 'group')}")
            for (start_bus, end_bus), paths in sorted(groups.items(), key=lambda item: item[1][0][0]):
                lines.append(f"  {start_bus} -> {end_bus}: {plural(len(paths), 'path')}, worst {paths[0][0]:+.2f} ps")
                for slack, startpoint, endpoint in paths:
                    line = f"    {slack:+8.2f} ps  {startpoint} -> {endpoint}"
                    if args.against:
                        if endpoint not in other:
                            line += f"  ({args.against_label}: no such endpoint)"
                        else:
                            other_slack, other_start = other[endpoint]
                            line += f"  ({args.against_label}: {other_slack:+.2f} ps"
                            line += ")" if other_start == startpoint else f" from {other_start})"
                    lines.append(line)
                    table.append((check, corner, f"{slack:.3f}", startpoint, endpoint))
    except (OSError, ValueError) as error:
        print(f"floor paths: {error}", file=sys.stderr)
        return 2

    print("\n".join(lines))
    if args.paths:
        text = "".join("\t".join(row) + "\n" for row in table)
        Path(args.paths).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
