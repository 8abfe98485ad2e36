#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def read_drop(path):
    """The drop figure of a sign-off report, the ir check's status and the layouts it read."""
    with open(path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path}: no ir_drop_pct figure (ir check: "
                         f"{report.get('checks', {}).get('ir', {}).get('status', 'not run')})")
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    return float(figure), status, {name: report["inputs"][name] for name in layouts}


def stale(layouts):
    """Layouts that changed since the report was made."""
    changed = []
    for name, digest in layouts.items():
        if not os.path.exists(name):
            changed.append(f"{name} (gone)")
            continue
        with open(name, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest:
                changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-share", type=float, required=True, help="percent of the supply")
    parser.add_argument("--top-share", type=float, required=True, help="percent of the supply")
    parser.add_argument("--total", type=float, required=True, help="percent of the supply")
    args = parser.parse_args()

    try:
        tile = read_drop(args.tile_report)
        top = read_drop(args.top_report)
    except (OSError, ValueError) as error:
        print(f"ir drop: {error}")
        return 2

    failed = False
    for name, path, (drop, status, layouts), share in (
            ("tile", args.tile_report, tile, args.tile_share), ("top", args.top_report, top, args.top_share)):
        verdict = "pass" if drop <= share else "FAIL"
        failed |= drop > share
        print(f"{name}: {drop:.3f}% from {path} (its ir check: {status}), share {share:g}%, {verdict}")
        for layout in stale(layouts):
            print(f"  note: {layout} has changed since this report was made")
    total = tile[0] + top[0]
    verdict = "pass" if total <= args.total else "FAIL"
    failed |= total > args.total
    print(f"both levels: {total:.3f}% against {args.total:g}%, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
