#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Total"]
COLUMNS = ["internal", "switching", "leakage", "total"]
ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def power(report):
    """Each group's internal, switching, leakage and total power in mW."""
    rows = {}
    for line in Path(report).read_text().splitlines():
        match = ROW.match(line)
        if match and match.group(1) in GROUPS:
            rows[match.group(1)] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        sys.exit(f"timed power: no {', '.join(missing)} in {report}")
    return rows


def record(path):
    return dict(line.split() for line in Path(path).read_text().splitlines() if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of the timed run")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    timed = power(folder / args.corner / "timed.power.rpt")
    zero = power(folder / args.corner / "zero_delay.power.rpt")
    toggles = {run: int(record(folder / f"{run}.toggles")["toggles"]) for run in ("timed", "zero_delay")}
    window = (folder / "window").read_text().split()
    seconds = record(folder / "timed.time")["seconds"]
    checks = next(line for line in (folder / "timed.summary").read_text().splitlines() if line.startswith("checks"))

    lines = [f"routed tile at {args.corner}, power window {window[0]}-{window[1]} ns, "
             f"one copy with the SDF beside RTL, simulation {seconds} s",
             f"{'group':<14} {'run':<11} " + " ".join(f"{column:>10}" for column in COLUMNS) + "  (mW)"]
    for group in GROUPS:
        for run, rows in (("zero delay", zero), ("timed", timed)):
            lines.append(f"{group:<14} {run:<11} " + " ".join(f"{value:10.4f}" for value in rows[group]))
        glitch = [t - z for t, z in zip(timed[group], zero[group])]
        lines.append(f"{group:<14} {'glitches':<11} " + " ".join(f"{value:+10.4f}" for value in glitch))
    share = (timed["Total"][3] - zero["Total"][3]) / zero["Total"][3] * 100
    more = (toggles["timed"] - toggles["zero_delay"]) / toggles["zero_delay"] * 100
    lines.append(f"glitch share {timed['Total'][3] - zero['Total'][3]:+.4f} mW, {share:+.2f}% of the zero-delay total")
    lines.append(f"timing {checks}")
    lines.append(f"net toggles {toggles['zero_delay']} without delays, {toggles['timed']} timed ({more:+.2f}%)")

    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
