#!/usr/bin/env python3
"""Writes the signal pins of a routed level's DEF as a table: name, layer,
centre and size in um, so that a later layout can place them exactly."""
import argparse
import re
import sys


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or PINS section")
    dbu = float(units.group(1))
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(rects) != 1 or not placed:
            raise ValueError(f"{path}: pin {name.group(1)} has {len(rects)} shapes or no place")
        if placed.group(3) != "N":
            raise ValueError(f"{path}: pin {name.group(1)} is placed {placed.group(3)}, not N")
        layer, x0, y0, x1, y1 = rects[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        pins.append((name.group(1).replace("\\", ""), layer, (x + (int(x0) + int(x1)) / 2) / dbu,
                     (y + (int(y0) + int(y1)) / 2) / dbu, (int(x1) - int(x0)) / dbu, (int(y1) - int(y0)) / dbu))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin table: {error}")
        return 2
    if not pins:
        print(f"pin table: no signal pin in {args.def_file}")
        return 2
    with open(args.out, "w") as handle:
        handle.write("pin\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for pin in pins:
            handle.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % pin)
    print(f"pin table: {len(pins)} pins from {args.def_file} to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
