#!/usr/bin/env python3
import argparse
import re
import sys

# READERS


def read_settings(path):
    """Scalar 'set NAME VALUE' lines of a Tcl settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s{;]+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_tech_lef(path):
    """Routing layers in stack order, with their pitch in um."""
    layers = []
    pitches = {}
    name = None
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name, routing = words[1], False
            elif name and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
                if routing:
                    layers.append(name)
            elif name and routing and words[0] == "PITCH":
                pitches[name] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return layers, pitches


def read_sizes(paths):
    """Width and height in um of each cell and site of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_flops(paths):
    """Flop cells of the Liberty files, each with whether it has a scan input."""
    has_ff = set()
    has_scan_input = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    has_ff.add(cell)
                elif cell and re.match(r"\s*pin\s*\(\s*\"?SI\"?\s*\)", line):
                    has_scan_input.add(cell)
    return {cell: cell in has_scan_input for cell in has_ff}


def def_statements(path, section):
    """The '- ... ;' statements of one DEF section, as lists of words."""
    statements = []
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            current.extend(words)
            if current and current[-1].endswith(";"):
                if current[0] == "-":
                    statements.append(current)
                current = []
    return statements


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words and words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words and words[0] == "ROW":
                    self.rows.append(words)
        if self.dbu is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.components = def_statements(path, "COMPONENTS")
        self.pins = def_statements(path, "PINS")
        self.special_nets = def_statements(path, "SPECIALNETS")

    def core(self, sizes):
        """Bounding box of the rows, in DBU."""
        boxes = []
        for row in self.rows:
            site, x, y = row[2], int(row[3]), int(row[4])
            count_x, step_x = int(row[7]), int(row[11])
            width = count_x * step_x
            height = round(sizes[site][1] * self.dbu)
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            raise ValueError(f"{self.path}: no rows")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x),
    }[orient]


def pin_shapes(statement):
    """Layer and absolute box of each port shape of a DEF pin."""
    shapes = []
    layer_boxes = []
    place = None
    index = 0
    while index < len(statement):
        word = statement[index]
        if word == "LAYER":
            layer = statement[index + 1]
            numbers = [int(w) for w in statement[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
            layer_boxes.append((layer, numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(statement[index + 2]), int(statement[index + 3])
            place = (x, y, statement[index + 5])
        elif word == "PORT" or word == ";":
            shapes.extend(place_boxes(layer_boxes, place))
            layer_boxes, place = [], None
        index += 1
    return shapes


def place_boxes(layer_boxes, place):
    if place is None:
        return []
    x0, y0, orient = place
    placed = []
    for layer, (ax, ay, bx, by) in layer_boxes:
        (px, py), (qx, qy) = rotate(ax, ay, orient), rotate(bx, by, orient)
        placed.append((layer, (x0 + min(px, qx), y0 + min(py, qy),
                               x0 + max(px, qx), y0 + max(py, qy))))
    return placed


def field(statement, key):
    for index, word in enumerate(statement):
        if word == key and index + 1 < len(statement):
            return statement[index + 1]
    return None


# CHECKS


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def check_utilization(report, floorplan, sizes, target):
    core = floorplan.core(sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / floorplan.dbu ** 2
    cell_area = 0.0
    logic_area = 0.0
    for statement in floorplan.components:
        master = statement[2]
        if master not in sizes:
            raise ValueError(f"{floorplan.path}: no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        cell_area += area
        if "TAPCELL" not in master:
            logic_area += area
    utilization = 100.0 * cell_area / core_area
    report.check(abs(utilization - 100.0 * target) <= 1.0, "utilization at floorplan",
                 f"{utilization:.2f}% with taps, {100.0 * logic_area / core_area:.2f}% without, "
                 f"target {100.0 * target:.0f}% within a point")


def check_square(report, floorplan, sizes):
    core = floorplan.core(sizes)
    width = (core[2] - core[0]) / floorplan.dbu
    height = (core[3] - core[1]) / floorplan.dbu
    die_width = (floorplan.die[2] - floorplan.die[0]) / floorplan.dbu
    die_height = (floorplan.die[3] - floorplan.die[1]) / floorplan.dbu
    report.check(core[2] - core[0] == core[3] - core[1], "square core",
                 f"core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")


def check_pins(report, placed, pin_layer, clock_port, pitches):
    west = placed.die[0]
    middle = (placed.die[1] + placed.die[3]) / 2
    tolerance = pitches[pin_layer] * placed.dbu
    bad = []
    count = 0
    clock_y = None
    for statement in placed.pins:
        use = field(statement, "USE") or "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        count += 1
        name = statement[1]
        shapes = pin_shapes(statement)
        if not shapes:
            bad.append(f"{name} unplaced")
            continue
        for layer, box in shapes:
            if layer != pin_layer or box[0] != west:
                bad.append(f"{name} on {layer} at x={box[0] / placed.dbu:.3f}")
        if name == clock_port:
            clock_y = (shapes[0][1][1] + shapes[0][1][3]) / 2
    report.check(count > 0 and not bad, f"signal and clock pins on the west edge on {pin_layer}",
                 f"{count} pins" + (f"; off: {', '.join(bad[:8])}" if bad else ""))
    if clock_y is None:
        report.check(False, f"{clock_port} at mid-edge", "no such pin")
    else:
        report.check(abs(clock_y - middle) <= tolerance, f"{clock_port} at mid-edge",
                     f"y {clock_y / placed.dbu:.3f} um, middle {middle / placed.dbu:.3f} um")


def check_routing_layers(report, settings, layers, top):
    too_high = []
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            too_high.append(f"{key} missing")
            continue
        highest = settings[key].split("-")[-1]
        if highest not in layers or layers.index(highest) > layers.index(top):
            too_high.append(f"{key} {settings[key]}")
    report.check(not too_high, f"no routing layer above {top} in the settings",
                 "; ".join(too_high) or f"signal {settings.get('signal_layers')}, "
                 f"clock {settings.get('clock_layers')}")


def check_supply(report, placed, layers, supply_layer):
    for statement in placed.special_nets:
        net = statement[1]
        stripes = 0
        above = set()
        layer = None
        for index, word in enumerate(statement):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = statement[index + 1]
                if layer in layers and layers.index(layer) > layers.index(supply_layer):
                    above.add(layer)
            elif word == "STRIPE" and layer == supply_layer:
                stripes += 1
        report.check(stripes > 0 and not above, f"{net} stripes on {supply_layer}",
                     f"{stripes} stripes" + (f"; wiring above on {sorted(above)}" if above else ""))
    supply_pins = [s for s in placed.pins if field(s, "USE") in ("POWER", "GROUND")]
    pin_layers = {layer for s in supply_pins for layer, _ in pin_shapes(s)}
    report.check(bool(supply_pins) and pin_layers == {supply_layer}, f"supply pins on {supply_layer}",
                 f"{len(supply_pins)} supply pins on {sorted(pin_layers) or 'no layer'}")


def check_scan(report, placed, flops):
    plain = {}
    scan = 0
    for statement in placed.components:
        master = statement[2]
        if master in flops:
            if flops[master]:
                scan += 1
            else:
                plain[master] = plain.get(master, 0) + 1
    report.check(scan > 0 and not plain, "every flop a scan flop",
                 f"{scan} scan flops" + (f", plain: {plain}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Checks a tile's floorplan, pins, supply stripes and scan flops.")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the routing layers")
    parser.add_argument("--utilization", type=float, required=True, help="at floorplan, as a fraction")
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--top-layer", required=True, help="highest routing layer, which carries the supply pins")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before the scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed tile")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with the flops, repeated")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        layers, pitches = read_tech_lef(args.tech_lef)
        sizes = read_sizes(args.lef)
        flops = read_flops(args.liberty)
        if not flops:
            raise ValueError("no flops in the Liberty files")
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
        check_utilization(report, floorplan, sizes, args.utilization)
        check_square(report, floorplan, sizes)
        check_pins(report, placed, args.pin_layer, args.clock_port, pitches)
        check_routing_layers(report, settings, layers, args.top_layer)
        check_supply(report, placed, layers, args.top_layer)
        check_scan(report, placed, flops)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        return 2
    print(f"{report.failed} failed" if report.failed else "all passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
