#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

from saif_pins import BLOCK, cells, net_activity, saif_name, write_cells

# The simulator records the nets of the routed tile under the bench's
# hierarchy. Power analysis reads cell pins, with the tile as the top of the
# scope, as the project's own tile sessions do.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif", help="net activity of the routed tile over the window")
    parser.add_argument("tile_netlist")
    parser.add_argument("output", help="pin activity, scoped to the tile")
    parser.add_argument("--scope", required=True, help="the routed tile in the bench, with / between levels")
    parser.add_argument("--record", required=True, help="file that takes the toggle count")
    parser.add_argument("--duration", type=int, required=True, help="the window's length in the file's time unit")
    args = parser.parse_args()

    header, scopes = net_activity(args.saif)
    activity = scopes.get(args.scope)
    if not activity:
        sys.exit(f"timed pins: no nets under {args.scope} in {args.saif}")
    duration = next((line.split()[1].rstrip(")") for line in header if line.startswith("(DURATION")), None)
    if duration is None or int(duration) != args.duration:
        sys.exit(f"timed pins: {args.saif} spans {duration}, not the window's {args.duration}")
    unknown = sum(1 for values in activity.values() if int(values[0]) + int(values[1]) == 0)

    tally = defaultdict(int)
    tile_cells = cells(args.tile_netlist, BLOCK)
    with open(args.output, "w") as output:
        output.write("(SAIFILE\n")
        output.writelines(line + "\n" for line in header)
        output.write(f"(INSTANCE {BLOCK}\n (NET\n")
        for net, values in activity.items():
            output.write(f"  ({saif_name(net)} (T0 {values[0]}) (T1 {values[1]}) (TX 0) (TC {values[2]}))\n")
        output.write(" )\n")
        write_cells(output, " ", tile_cells, activity, tally)
        output.write(")\n)\n")

    toggles = sum(int(values[2]) for values in activity.values())
    with open(args.record, "w") as record:
        record.write(f"nets {len(activity)}\ntoggles {toggles}\nunknown {unknown}\n"
                     f"pins {tally['pins']}\nmissing {tally['missing']}\n")
    print(f"timed pins: {len(activity)} nets, {toggles} toggles, {unknown} nets unknown all window, "
          f"{tally['pins']} pins of {len(tile_cells)} instances, {tally['missing']} pins on nets without activity")
    if tally["missing"]:
        sys.exit("timed pins: cell pins on nets that the run did not record")


if __name__ == "__main__":
    main()
