#!/usr/bin/env python3
import argparse
import sys

# READER


def read_macro(path):
    """Class, size, foreign origin and pins of the one macro of an abstract LEF.

    Pins come in file order, each with its direction, use and shapes as
    (layer, rect) pairs in order."""
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    macro = None
    pins = []
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}:{number}: a second macro")
            macro = {"name": words[1], "class": None, "size": None, "foreign": None}
        elif macro is None:
            continue
        elif head == "PIN" and not in_obs:
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            pins.append(pin)
        elif head == "OBS":
            in_obs = True
        elif head == "END" and len(words) == 2 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif head == "END" and len(words) == 1:
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
        elif in_obs:
            continue
        elif pin is not None:
            if head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "PORT":
                in_port = True
            elif head == "LAYER" and in_port:
                layer = words[1]
            elif head == "RECT" and in_port:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif head not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                raise ValueError(f"{path}:{number}: unparsed pin line {' '.join(words)!r}")
        elif head == "CLASS":
            macro["class"] = words[1]
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "FOREIGN":
            macro["foreign"] = tuple(words[1:4])
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path}: no macro with a size")
    if not pins:
        raise ValueError(f"{path}: no pins")
    return macro, pins


# CHECKS


def edge_order(macro, pins):
    """Pin names on each edge of the outline, in order along it (south and
    north west to east, west and east south to north), by each pin's first
    shape."""
    width, height = macro["size"]
    edges = {}
    for pin in pins:
        if not pin["shapes"]:
            continue
        x0, y0, x1, y1 = pin["shapes"][0][1]
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        edges.setdefault(edge, []).append((along, pin["name"]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}



def compare(reference, candidate):
    """Lines of PASS and FAIL; returns them and the count of failures."""
    (ref_macro, ref_pins), (new_macro, new_pins) = reference, candidate
    lines = []
    failed = 0

    def check(passed, name, detail):
        nonlocal failed
        failed += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    check(ref_macro["name"] == new_macro["name"] and ref_macro["class"] == new_macro["class"],
          "macro", f"{new_macro['name']} {new_macro['class']} against {ref_macro['name']} {ref_macro['class']}")
    check(ref_macro["size"] == new_macro["size"] and ref_macro["foreign"] == new_macro["foreign"],
          "outline", f"{new_macro['size'][0]:g} x {new_macro['size'][1]:g} um against "
          f"{ref_macro['size'][0]:g} x {ref_macro['size'][1]:g} um")
    ref_names = [pin["name"] for pin in ref_pins]
    new_names = [pin["name"] for pin in new_pins]
    missing = sorted(set(ref_names) - set(new_names))
    extra = sorted(set(new_names) - set(ref_names))
    check(not missing and not extra, "pin names",
          f"{len(new_names)} pins" if not missing and not extra else
          f"missing {', '.join(missing[:5]) or 'none'}; extra {', '.join(extra[:5]) or 'none'}")
    check(ref_names == new_names, "pin list order", "the same order" if ref_names == new_names else
          f"first difference at pin {next(i for i, (a, b) in enumerate(zip(ref_names, new_names)) if a != b) + 1}"
          if any(a != b for a, b in zip(ref_names, new_names)) else "lengths differ")
    ref_edges, new_edges = edge_order(ref_macro, ref_pins), edge_order(new_macro, new_pins)
    check(ref_edges == new_edges, "pin order along the edges",
          ", ".join(f"{edge} {len(names)}" for edge, names in sorted(new_edges.items()))
          if ref_edges == new_edges else
          "differs on " + ", ".join(edge for edge in sorted(set(ref_edges) | set(new_edges))
                                    if ref_edges.get(edge) != new_edges.get(edge)))
    by_name = {pin["name"]: pin for pin in new_pins}
    differ = [pin["name"] for pin in ref_pins if pin["name"] in by_name and
              (pin["direction"], pin["use"], pin["shapes"]) !=
              (by_name[pin["name"]]["direction"], by_name[pin["name"]]["use"], by_name[pin["name"]]["shapes"])]
    shapes = sum(len(pin["shapes"]) for pin in new_pins)
    check(not differ, "pin shapes", f"{shapes} shapes, every pin's layer, rectangles, direction and use "
          "the same" if not differ else f"{len(differ)} pins differ: {', '.join(differ[:5])}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Compares the outline and pins of two abstract LEFs of a block.")
    parser.add_argument("--reference", required=True, help="the LEF the block must replace")
    parser.add_argument("--candidate", required=True, help="the new LEF")
    args = parser.parse_args()
    print(f"{args.candidate} against {args.reference}")
    try:
        lines, failed = compare(read_macro(args.reference), read_macro(args.candidate))
    except (OSError, ValueError) as error:
        print(f"FAIL  read: {error}")
        return 1
    print("\n".join(lines))
    print("all passed" if not failed else f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
