#!/usr/bin/env python3
import argparse
import re
import sys

from structural_netlist import PHYSICAL_ONLY, ParseError

TAP = re.compile(r"^TAPCELL")


# READERS

def read_lef_sizes(paths):
    """Width and height in um of every macro and site of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    if not sizes:
        raise ParseError("no SIZE in the LEF files")
    return sizes


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.rows = []
        self.components = []       # name, master, x, y, orient (x, y in um, or None)
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.dbu = int(words[3])
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1].endswith(";"):
                    self._component(statement)
                    statement = []
        if self.dbu is None or not self.rows or not self.components:
            raise ParseError(f"{path}: no UNITS, ROW or COMPONENTS")

    def _component(self, words):
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{self.path}: cannot read component '{' '.join(words[:6])}'")
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                place = (int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu, words[at + 5])
        self.components.append((name, master) + (place or (None, None, None)))

    def row_area(self, sizes):
        area = 0.0
        for row in self.rows:
            site = row[2]
            if site not in sizes or row[6] != "DO" or row[8] != "BY":
                raise ParseError(f"{self.path}: cannot read row '{' '.join(row[:12])}'")
            area += int(row[7]) * int(row[9]) * sizes[site][0] * sizes[site][1]
        return area


def box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# UTILIZATION

def utilization(layout, sizes):
    """Cell area over row area, without and with taps; fill, decaps and macros left out."""
    logic = taps = 0.0
    for name, master, *_ in layout.components:
        if master not in sizes:
            raise ParseError(f"{layout.path}: no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        if TAP.match(master):
            taps += area
        elif not PHYSICAL_ONLY.match(master) and master.endswith(("_R", "_L", "_SL")):
            logic += area
    rows = layout.row_area(sizes)
    return logic, taps, rows


# CHANNELS

def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def channels(layout, sizes, tile_master):
    """Every gap from a tile to its nearest tile east and north, and from the strip to column 0."""
    tiles = {}
    for name, master, x, y, orient in layout.components:
        if master == tile_master:
            if x is None:
                raise ParseError(f"{layout.path}: {name} is not placed")
            tiles[name] = box(sizes, master, x, y, orient)
    if not tiles:
        raise ParseError(f"{layout.path}: no {tile_master}")
    columns = sorted({round(b[0], 3) for b in tiles.values()})
    rows = sorted({round(b[1], 3) for b in tiles.values()})
    gaps = []
    for name, (x0, y0, x1, y1) in tiles.items():
        east = [(b[0] - x1, other) for other, b in tiles.items() if b[0] >= x1 - 1e-6 and overlap(y0, y1, b[1], b[3])]
        north = [(b[1] - y1, other) for other, b in tiles.items() if b[1] >= y1 - 1e-6 and overlap(x0, x1, b[0], b[2])]
        column, row = columns.index(round(x0, 3)), rows.index(round(y0, 3))
        if east:
            gap, other = min(east)
            gaps.append((f"columns {column}-{column + 1}", name, other, gap))
        if north:
            gap, other = min(north)
            gaps.append((f"rows {row}-{row + 1}", name, other, gap))

    # The strip's east edge is its easternmost logic cell beside the tile.
    for name, (x0, y0, x1, y1) in tiles.items():
        if round(x0, 3) != columns[0]:
            continue
        edges = []
        for cell, master, x, y, orient in layout.components:
            if x is None or master == tile_master or master not in sizes:
                continue
            if PHYSICAL_ONLY.match(master) or not master.endswith(("_R", "_L", "_SL")):
                continue
            cx0, cy0, cx1, cy1 = box(sizes, master, x, y, orient)
            if cx1 <= x0 + 1e-6 and overlap(y0, y1, cy0, cy1):
                edges.append(cx1)
        if not edges:
            raise ParseError(f"{layout.path}: no strip cells beside {name}")
        gaps.append(("strip-column 0", "strip", name, x0 - max(edges)))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-floorplan", required=True, help="tile DEF at floorplan")
    parser.add_argument("--top-floorplan", required=True, help="top DEF at floorplan")
    parser.add_argument("--top-placed", required=True, help="placed top DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, tile and SRAM LEF files")
    parser.add_argument("--tile-master", default="cpr_tile")
    parser.add_argument("--utilization", type=float, required=True, help="tile start target, percent")
    parser.add_argument("--below", type=float, default=1.0, help="points under the target still accepted")
    parser.add_argument("--above", type=float, default=1.0, help="points over the target still accepted")
    parser.add_argument("--channel", type=float, required=True, help="widest gap, um")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        tile_logic, tile_taps, tile_rows = utilization(Def(args.tile_floorplan), sizes)
        top_logic, top_taps, top_rows = utilization(Def(args.top_floorplan), sizes)
        gaps = channels(Def(args.top_placed), sizes, args.tile_master)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"floorplan figures: {error}")
        return 2

    failed = False
    share = 100.0 * tile_logic / tile_rows
    low = args.utilization - args.below
    high = args.utilization + args.above
    verdict = "pass" if low <= share <= high else "FAIL"
    failed |= verdict == "FAIL"
    print(f"tile at floorplan ({args.tile_floorplan}): {tile_logic:.1f} um2 of cells in {tile_rows:.1f} um2 of rows, "
          f"utilization {share:.1f}% ({100.0 * (tile_logic + tile_taps) / tile_rows:.1f}% with taps), "
          f"target {low:g} to {high:g}%, {verdict}")
    print(f"top at floorplan ({args.top_floorplan}): {top_logic:.1f} um2 of cells in {top_rows:.1f} um2 of rows, "
          f"utilization {100.0 * top_logic / top_rows:.1f}% "
          f"({100.0 * (top_logic + top_taps) / top_rows:.1f}% with taps), for information")

    print(f"channels of the placed top ({args.top_placed}), limit {args.channel:g} um:")
    for channel in sorted({gap[0] for gap in gaps}):
        members = [gap for gap in gaps if gap[0] == channel]
        widths = [gap[3] for gap in members]
        worst = max(members, key=lambda gap: gap[3])
        verdict = "pass" if 0 <= min(widths) and max(widths) <= args.channel else "FAIL"
        failed |= verdict == "FAIL"
        print(f"  {channel}: {len(widths)} gaps, {min(widths):.3f} to {max(widths):.3f} um "
              f"(widest {worst[1]} to {worst[2]}), {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
