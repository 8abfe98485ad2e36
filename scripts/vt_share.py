#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from structural_netlist import PHYSICAL_ONLY, ParseError, Netlist, flavour


def count_level(netlist):
    """Logic cells by flavour, and the other masters (macros) by count."""
    flavours = Counter()
    macros = Counter()
    physical = 0
    for master in netlist.instances.values():
        if PHYSICAL_ONLY.match(master):
            physical += 1
        elif flavour(master):
            flavours[flavour(master)] += 1
        else:
            macros[master] += 1
    return flavours, macros, physical


def share_line(name, flavours):
    total = sum(flavours.values())
    parts = [f"{vt} {flavours[vt]} ({100.0 * flavours[vt] / total:.1f}%)" for vt in ("RVT", "LVT", "SLVT")]
    return f"{name}: {total} cells, " + ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="routed netlist of the tile")
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--tile-master", default="cpr_tile")
    parser.add_argument("--limit", type=float, required=True, help="SLVT share of each level, percent")
    args = parser.parse_args()

    try:
        tile = Netlist(args.tile)
        top = Netlist(args.top)
    except (OSError, ParseError) as error:
        print(f"vt share: {error}")
        return 2

    tile_flavours, tile_macros, tile_physical = count_level(tile)
    top_flavours, top_macros, top_physical = count_level(top)
    copies = top_macros.get(args.tile_master, 0)
    problems = []
    if not sum(tile_flavours.values()) or not sum(top_flavours.values()):
        problems.append("a level has no cells of the kit")
    if tile_macros:
        problems.append(f"the tile holds cells outside the kit: {dict(tile_macros)}")
    if not copies:
        problems.append(f"the top has no instance of {args.tile_master}")
    if problems:
        for problem in problems:
            print(f"vt share: {problem}")
        return 2

    print(f"tile netlist {args.tile}, top netlist {args.top}")
    print(f"left out: {tile_physical} fill, decap and tap cells in the tile, {top_physical} in the top, "
          f"and the top's macros " + ", ".join(f"{master} x{count}" for master, count in sorted(top_macros.items())))
    combined = Counter()
    for vt in ("RVT", "LVT", "SLVT"):
        combined[vt] = copies * tile_flavours[vt] + top_flavours[vt]

    failed = False
    for name, flavours in (("tile", tile_flavours), ("top (own)", top_flavours)):
        share = 100.0 * flavours["SLVT"] / sum(flavours.values())
        verdict = "pass" if share <= args.limit else "FAIL"
        failed |= share > args.limit
        print(f"{share_line(name, flavours)}: SLVT {share:.1f}% against {args.limit:g}%, {verdict}")
    print(f"{share_line(f'combined ({copies} tiles and the top)', combined)}: for information")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
