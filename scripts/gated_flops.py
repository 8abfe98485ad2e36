#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from structural_netlist import PHYSICAL_ONLY, ParseError, Netlist, read_liberty


def drivers(netlist, cells):
    """The driving instance and pin of each net; input ports drive their own nets."""
    found = {netlist.net(port): ("port", port) for port in netlist.inputs}
    for instance, pins in netlist.connections.items():
        if PHYSICAL_ONLY.match(netlist.instances[instance]):
            continue
        cell = cells.get(netlist.instances[instance])
        if cell is None:
            raise ParseError(f"{netlist.path}: no Liberty for {netlist.instances[instance]}")
        for pin, net in pins.items():
            if net is not None and cell.direction(pin) == "output":
                found[netlist.net(net)] = (instance, pin)
    return found


def clock_root(netlist, cells, driven_by, net):
    """Follow a clock net back through buffers and inverters to a clock gate or its root."""
    seen = set()
    while True:
        if net is None or net in seen:
            return "open", net
        seen.add(net)
        if net not in driven_by:
            return "open", net
        instance, pin = driven_by[net]
        if instance == "port":
            return "port", pin
        cell = cells[netlist.instances[instance]]
        if cell.clock_gate and pin == cell.gate_out_pin:
            return "gate", instance
        if not cell.is_buffer_or_inverter():
            return "cell", instance
        source = next(name for name, way in cell.directions.items() if way == "input")
        net = netlist.net(netlist.connections[instance].get(source))


def count_level(netlist, cells):
    driven_by = drivers(netlist, cells)
    flops = 0
    gated = 0
    gates = 0
    ungated = Counter()
    for instance, master in netlist.instances.items():
        if PHYSICAL_ONLY.match(master):
            continue
        cell = cells[master]
        gates += cell.clock_gate
        if not cell.flop:
            continue
        if len(cell.clock_pins) != 1:
            raise ParseError(f"{master}: {len(cell.clock_pins)} clock pins in its Liberty")
        flops += 1
        clock_pin = next(iter(cell.clock_pins))
        kind, root = clock_root(netlist, cells, driven_by, netlist.net(netlist.connections[instance].get(clock_pin)))
        if kind == "gate":
            gated += 1
        else:
            group = instance.split(".")[0].split("/")[0]
            ungated[f"{group} (clock from {kind} {root})"] += 1
    return flops, gated, gates, ungated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="routed netlist of the tile")
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--tile-master", default="cpr_tile")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the kit's cells, the macros and the tile")
    parser.add_argument("--limit", type=float, required=True, help="gated share of each level's flops, percent")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        tile = Netlist(args.tile)
        top = Netlist(args.top)
        levels = {"tile": count_level(tile, cells), "top (own)": count_level(top, cells)}
    except (OSError, ParseError) as error:
        print(f"gated flops: {error}")
        return 2
    copies = sum(1 for master in top.instances.values() if master == args.tile_master)
    if not copies:
        print(f"gated flops: the top has no instance of {args.tile_master}")
        return 2
    if not all(level[0] for level in levels.values()):
        print("gated flops: a level has no flops")
        return 2

    print(f"tile netlist {args.tile}, top netlist {args.top}")
    failed = False
    for name, (flops, gated, gates, ungated) in levels.items():
        share = 100.0 * gated / flops
        verdict = "pass" if share >= args.limit else "FAIL"
        failed |= share < args.limit
        print(f"{name}: {gated} of {flops} flops behind one of {gates} clock gates, "
              f"{share:.1f}% against {args.limit:g}%, {verdict}")
        for group, count in ungated.most_common(12):
            print(f"  ungated: {count} in {group}")
        if len(ungated) > 12:
            print(f"  ungated: {sum(ungated.values()) - sum(c for _, c in ungated.most_common(12))} more "
                  f"in {len(ungated) - 12} other groups")
    tile_flops, tile_gated = levels["tile"][:2]
    top_flops, top_gated = levels["top (own)"][:2]
    flops = copies * tile_flops + top_flops
    gated = copies * tile_gated + top_gated
    print(f"combined ({copies} tiles and the top): {gated} of {flops} flops gated, "
          f"{100.0 * gated / flops:.1f}%, for information")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
