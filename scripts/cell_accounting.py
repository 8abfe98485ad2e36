#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_spares import read_spare_list

# Stage logs in flow order, each with the layout that its stage saves.
STAGES = (
    ("3_place", "placement", "3_2_place.def"),
    ("3_3_stitch", "stitching", "3_3_stitch.def"),
    ("4_1_cts", "clock tree", "4_1_cts.def"),
    ("5_1_grt", "global route", "5_1_grt.def"),
    ("5_2_route", "detailed route", "5_2_route.def"),
    ("5_3_repair", "repair after routing", "5_3_repair.def"),
    ("6_final", "final", None),
)
BEFORE_PLACEMENT = "2_2_scan.def"

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TAP_MASTER = re.compile(r"^TAPCELL_ASAP7_75t_")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_")
CLOCK_GATE_MASTER = re.compile(r"^ICG\w*_ASAP7_75t_")
SPARE_NAME = re.compile(r"^spare_\d+_")
FLOP_MASTER = re.compile(r"^SDF\w*_ASAP7_75t_")

# Roles of the spares that a metal-only change connects, as its used list
# names them.
USED_HEADER = ["island", "instance", "cell", "use"]
USED_ROLES = ("flag", "flag_gate", "set", "clear", "read", "test")

# Names that the flow gives to the cells it adds, and the class of each.
# A repair buffer named for slew stands for whatever its stage's log found,
# so it is given its reason there (see repair_reason).
ADDED_NAMES = (
    (re.compile(r"^clkbuf"), "tree", "tree_buffers"),
    (re.compile(r"^clock_(root|trunk_\d+|h_bar|spine_)"), "trunk", "clock trunk:"),
    (re.compile(r"^clock_register_(tap|delay_\d+)$"), "balance", "clock balance:"),
    (re.compile(r"^clock_sram_"), "sram_clock", " through clock_sram_"),
    (re.compile(r"^hold\d+$"), "hold", "hold_buffers"),
    (re.compile(r"^hold\d+_kept\d+$"), "hold_kept", "hold trim:"),
    (re.compile(r"^early_input\d+$"), "early_input", "early tile input"),
    (re.compile(r"^input\d+$"), "input", "input_buffers"),
    (re.compile(r"^output\d+$"), "output", "output_buffers"),
    (re.compile(r"^scan_in\d+_input_buffer$"), "scan_port", "scan chain "),
    (re.compile(r"^scan_out_buffer_"), "scan_port", "scan chain "),
    (re.compile(r"^(rebuffer|split)\d+$"), "timing", "timing_buffers"),
    (re.compile(r"^(max_length|wire)\d+$"), "long_wire", "repair_buffers"),
    (re.compile(r"^max_cap\d+$"), "capacitance", "repair_buffers"),
    (re.compile(r"^load_slew\d+$"), "repair_by_log", "repair_buffers"),
    (re.compile(r"^remap\d+$"), "rebuilt", "setup_repair"),
    (re.compile(r"^clone\d+$"), "cloned", "setup_repair"),
)
REPAIR_REASONS = ("slew", "capacitance", "margin", "edges")
FINDINGS = (
    ("slew", "slew violations"),
    ("capacitance", "capacitance violations"),
    ("margin", "nets within the routing margin of their limits"),
    ("long_wire", "long wires"),
    ("edges", "nets into or over the tiles"),
)

# Rows of the table: class, label, group.
ROWS = (
    ("taps", "taps and end caps", "taps"),
    ("clock_gates", "clock gates (from the RTL)", "clock tree"),
    ("tree", "register tree buffers", "clock tree"),
    ("trunk", "planned trunk and spine bars", "clock tree"),
    ("balance", "register tree delay", "clock tree"),
    ("sram_clock", "SRAM clock buffers", "clock tree"),
    ("hold", "hold buffers", "hold"),
    ("hold_kept", "hold buffers put back by the hold trim", "hold"),
    ("early_input", "early tile input buffers", "hold"),
    ("input", "input port buffers", "ports"),
    ("output", "output port buffers", "ports"),
    ("scan_port", "scan port buffers", "ports"),
    ("slew", "slew", "repair"),
    ("capacitance", "capacitance", "repair"),
    ("margin", "routing margin of slew and capacitance", "repair"),
    ("long_wire", "long wires", "repair"),
    ("edges", "edges of nets into or over the tiles", "repair"),
    ("timing", "timing repair rebuffering", "repair"),
    ("synthesized", "synthesized, as synthesized", "logic"),
    ("resized", "synthesized, resized or another Vt", "logic"),
    ("rebuilt", "rebuilt by timing repair", "logic"),
    ("cloned", "cloned by timing repair", "logic"),
    ("spares", "spare cells of the spare list", "spares"),
)


# HOLD BUFFER CLASSES

# A hold buffer takes the class of the worst hold path through it at FF on
# the routed layout, by the kinds of pin at the path's ends and the clock
# arrivals at its launch and capture. The first rule that matches wins.
HOLD_PATH_HEADER = ["buffer", "master", "area", "check", "slack", "chain_delay", "chain_length", "start",
                    "start_kind", "end", "end_kind", "launch", "capture"]
HOLD_SKEW_PS = 10.0                     # capture after launch by more than the hold uncertainty
HOLD_CLASSES = (
    ("tile_input", "into a tile input", "the tile's -20 ps input budget"),
    ("tile_output", "from a tile output into the spine", "the tile's 0 ps output budget"),
    ("sram", "into SRAM pins", "the SRAM's hold time under its 10% derate"),
    ("input_port", "from input ports", "the port budgets, 0 ps after the mean arrival"),
    ("output_port", "to output ports", "the port budgets, 0 ps after the mean arrival"),
    ("clock_gate", "into clock gate enables", "the 20 ps repair margin"),
    ("scan", "scan paths into SI", "the 20 ps repair margin, both modes"),
    ("register_skew", "between top registers, capture late", "skew on the register tree"),
    ("register_margin", "between top registers, no skew", "the 20 ps repair margin alone"),
    ("untimed", "on no timed hold path", "nothing"),
)


def hold_class(row):
    """Class of one hold buffer from its row of hold paths."""
    if row["slack"] == "untimed":
        return "untimed"
    start, end = row["start_kind"], row["end_kind"]
    if end == "tile":
        return "tile_input"
    if start == "tile":
        return "tile_output"
    if end == "sram":
        return "sram"
    if start == "port":
        return "input_port"
    if end == "port":
        return "output_port"
    if end == "clock_gate":
        return "clock_gate"
    if start != "register" or end != "register":
        raise InputError(f"hold buffer {row['buffer']}: no class for a path from a {start} pin to a {end} pin")
    if row["end"].endswith("/SI"):
        return "scan"
    if float(row["capture"]) - float(row["launch"]) > HOLD_SKEW_PS:
        return "register_skew"
    return "register_margin"


class InputError(Exception):
    pass


def read_hold_paths(path):
    """Rows of the hold paths table by buffer name."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    if not lines or lines[0].split("\t") != HOLD_PATH_HEADER:
        raise InputError(f"{path}: the header is not {' '.join(HOLD_PATH_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HOLD_PATH_HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(HOLD_PATH_HEADER)}")
        row = dict(zip(HOLD_PATH_HEADER, fields))
        if row["buffer"] in rows:
            raise InputError(f"{path}:{number}: {row['buffer']} a second time")
        rows[row["buffer"]] = row
    return rows


def read_components(path):
    """Instance name to master, from a DEF's COMPONENTS section."""
    components = {}
    declared = None
    try:
        with open(path) as handle:
            for line in handle:
                if declared is None:
                    match = re.match(r"COMPONENTS (\d+) ;", line)
                    if match:
                        declared = int(match.group(1))
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    components[fields[1]] = fields[2]
            else:
                raise InputError(f"{path}: no COMPONENTS section or no end to it")
    except OSError as error:
        raise InputError(str(error))
    if declared != len(components):
        raise InputError(f"{path}: {declared} components declared, {len(components)} read")
    return components


def read_used_list(path):
    """Rows of a metal-only change's list of used spares."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    if not lines or lines[0].split("\t") != USED_HEADER:
        raise InputError(f"{path}: the header is not {' '.join(USED_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER):
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        rows.append(dict(zip(USED_HEADER, fields)))
    if not rows:
        raise InputError(f"{path}: no used spare")
    return rows


def check_used(used, spare_rows, final):
    """Problems of the used list against the spare list and the layout."""
    problems = []
    listed = {row["instance"]: row for row in spare_rows}
    seen = Counter(row["instance"] for row in used)
    for name, count in seen.items():
        if count > 1:
            problems.append(f"used spare {name} is listed {count} times")
    for row in used:
        name = row["instance"]
        if row["use"] not in USED_ROLES:
            problems.append(f"used spare {name}: role {row['use']!r} is not one of {', '.join(USED_ROLES)}")
        if name not in listed:
            problems.append(f"used spare {name} is not on the spare list")
            continue
        if row["island"] != listed[name]["island"]:
            problems.append(f"used spare {name}: island {row['island']}, the spare list gives {listed[name]['island']}")
        if row["cell"] != listed[name]["master"]:
            problems.append(f"used spare {name}: cell {row['cell']}, the spare list gives {listed[name]['master']}")
        if name not in final:
            problems.append(f"used spare {name} is not in the layout")
        elif final[name] != row["cell"]:
            problems.append(f"used spare {name}: cell {row['cell']}, the layout has {final[name]}")
    roles = Counter(row["use"] for row in used)
    for role, pattern in (("flag", FLOP_MASTER), ("flag_gate", CLOCK_GATE_MASTER)):
        rows = [row for row in used if row["use"] == role]
        if len(rows) != 1:
            problems.append(f"{len(rows)} used spares in the role {role}, not one")
        elif not pattern.match(rows[0]["cell"]):
            problems.append(f"the {role} spare {rows[0]['instance']} is a {rows[0]['cell']}")
    return roles, problems


def read_messages(path):
    """Message kind to pattern, from the tool layer's table."""
    patterns = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    for line in lines[1:]:
        if line.strip():
            kind, pattern = line.split("\t", 1)
            patterns[kind] = re.compile(pattern)
    return patterns


def read_log(path, patterns):
    """Sums of the counts of every message kind in a stage log, and its text."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(str(error))
    found = Counter()
    seen = set()
    for line in text.splitlines():
        for kind, pattern in patterns.items():
            match = pattern.search(line)
            if match:
                seen.add(kind)
                groups = match.groups()
                found[kind] += int(groups[0]) if groups else 0
                if len(groups) > 1:
                    found[f"{kind}_nets"] += int(groups[1])
    extra = setup_repair_extra(text, patterns)
    found.update(extra)
    seen.update(kind for kind in extra if not kind.endswith("_unlogged"))
    return found, seen, text


# The stage's own line after its setup repair, with the timing-named and
# hold-named cells that the call added.
SETUP_ADDED = re.compile(r"^setup repair new cells: timing (\d+), hold (\d+)$", re.M)
SETUP_START = re.compile(r"^\[INFO RSZ-0099\] Repairing", re.M)


def setup_repair_extra(text, patterns):
    """Cells that a setup repair added beyond what its own messages count.

    The setup repair's last step (a near miss worth more) inserts buffers
    that no message counts, so the stage prints what the call added. The
    difference to the call's own messages is added to the stage's counts."""
    extra = Counter()
    for added in SETUP_ADDED.finditer(text):
        starts = [match.start() for match in SETUP_START.finditer(text, 0, added.start())]
        if not starts:
            raise InputError("a setup repair's line of new cells without the repair's start before it")
        segment = text[starts[-1]:added.start()]
        counted = Counter()
        for line in segment.splitlines():
            for kind in ("timing_buffers", "hold_buffers"):
                match = patterns[kind].search(line)
                if match:
                    counted[kind] += int(match.group(1))
        for kind, value in (("timing_buffers", int(added.group(1))), ("hold_buffers", int(added.group(2)))):
            if value > counted[kind]:
                extra[kind] += value - counted[kind]
                extra[f"{kind}_unlogged"] += value - counted[kind]
    return extra


def repair_reason(found):
    """The reason with the most nets in a stage's log, or None."""
    counts = [(found[reason], reason) for reason in REPAIR_REASONS if found[reason]]
    return max(counts)[1] if counts else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the top's build folder, with stage layouts and logs")
    parser.add_argument("--final", help="final DEF (default BUILD/final/cpr_top.def)")
    parser.add_argument("--synthesis", help="synthesis results (default BUILD/synth/results.rpt)")
    parser.add_argument("--messages", required=True, help="table of the repair messages in the logs")
    parser.add_argument("--spares", action="append", required=True,
                        help="a spare list, repeated: the spare stage's, then the tree's")
    parser.add_argument("--stage", default=STAGES[-1][0], choices=[stage[0] for stage in STAGES],
                        help="last stage to account for, in a build that stops before the final layout")
    parser.add_argument("--final-log", help="log of the last stage (default BUILD/logs/STAGE.log), for a layout "
                        "that a metal-only change wrote from the build's own")
    parser.add_argument("--used", help="list of the spares that a metal-only change connected, by role")
    parser.add_argument("--hold-paths", help="worst hold path through each hold buffer at FF, from "
                        "scripts/hold_paths.tcl, to class the hold buffers")
    args = parser.parse_args()

    build = Path(args.build)
    stages = STAGES[:[stage[0] for stage in STAGES].index(args.stage) + 1]
    last_log, last_label, last_layout = stages[-1]
    final_def = Path(args.final or build / (last_layout or "final/cpr_top.def"))
    problems = []

    try:
        patterns = read_messages(args.messages)
        final = read_components(final_def)
        before = read_components(build / BEFORE_PLACEMENT)
        stage_names = []
        logs = {}
        for log_name, label, layout in stages:
            names = set(final) if layout is None or log_name == last_log else set(read_components(build / layout))
            stage_names.append(names)
            log_path = build / "logs" / f"{log_name}.log"
            if log_name == last_log and args.final_log:
                log_path = Path(args.final_log)
            logs[log_name] = read_log(log_path, patterns)
        synthesis_found, synthesis_seen, _ = read_log(args.synthesis or build / "synth/results.rpt", patterns)
        try:
            spare_rows = [row for path in args.spares for row in read_spare_list(path)]
        except ValueError as error:
            raise InputError(str(error))
        spare_list = {row["instance"]: row["master"] for row in spare_rows}
        if not spare_list:
            raise InputError(f"{args.spares}: no spare cells")
        used = read_used_list(args.used) if args.used else []
        hold_paths = read_hold_paths(args.hold_paths) if args.hold_paths else None
    except (InputError, OSError) as error:
        print(f"cell accounting: {error}")
        return 2

    # MACROS, FILL AND OWN CELLS

    macros = {name for name, master in final.items() if not KIT_CELL.search(master)}
    fill = {name for name, master in final.items() if FILL_MASTER.match(master)}
    own = {name: master for name, master in final.items() if name not in macros and name not in fill}
    for name in fill:
        if not name.startswith("FILLER_"):
            problems.append(f"fill cell {name} does not carry the fill name")

    # CLASSES

    classes = {}
    stage_of = {}
    unknown = []
    for name, master in own.items():
        if name in spare_list:
            classes[name] = "spares"
            continue
        if TAP_MASTER.match(master):
            if name.startswith(("TAP_", "PHY_EDGE_")):
                classes[name] = "taps"
            else:
                unknown.append(f"{name} ({master}): a tap cell without the tap name")
            continue
        if name in before:
            if CLOCK_GATE_MASTER.match(master):
                classes[name] = "clock_gates"
            elif before[name] == master:
                classes[name] = "synthesized"
            else:
                classes[name] = "resized"
            continue
        stage = next(index for index, names in enumerate(stage_names) if name in names)
        stage_of[name] = stage
        for pattern, kind, needed in ADDED_NAMES:
            if pattern.match(name):
                classes[name] = kind
                break
        else:
            unknown.append(f"{name} ({master}), first seen after {stages[stage][1]}")

    # REASONS FROM THE STAGE LOGS

    added = defaultdict(Counter)
    for name, stage in stage_of.items():
        if name in classes:
            added[stage][classes[name]] += 1
    missing = []
    folded = []
    hold_notes = []
    for stage, kinds in sorted(added.items()):
        log_name, label, _ = stages[stage]
        found, seen, text = logs[log_name]
        for pattern, kind, needed in ADDED_NAMES:
            if not kinds[kind]:
                continue
            present = needed in seen if needed in patterns else needed in text
            if not present:
                missing.append(f"{label}: {kinds[kind]} cells of class {kind}, but no line for {needed.strip()} "
                               f"in {log_name}.log")
        if kinds["repair_by_log"]:
            reason = repair_reason(found)
            if reason is None:
                missing.append(f"{label}: {kinds['repair_by_log']} repair buffers named for slew, and no reason "
                               f"for them in {log_name}.log")
                continue
            words = dict(FINDINGS)
            others = [f"{found[other]:,} {words[other]}" for other in REPAIR_REASONS
                      if other != reason and found[other]]
            if others:
                folded.append(f"{label}: counted as {words[reason]} ({found[reason]:,}, the most in its log), "
                              f"though the log also found {' and '.join(others)}")
            for name, kind in classes.items():
                if kind == "repair_by_log" and stage_of.get(name) == stage:
                    classes[name] = reason
            kinds[reason] += kinds.pop("repair_by_log")

    # CELLS AGAINST THE LOGS

    buffered_kinds = (
        ("repair_buffers", ("slew", "capacitance", "margin", "long_wire", "edges")),
        ("timing_buffers", ("timing",)),
        ("hold_buffers", ("hold",)),
        ("input_buffers", ("input",)),
        ("output_buffers", ("output",)),
        ("tree_buffers", ("tree",)),
    )
    log_lines = []
    for stage, kinds in sorted(added.items()):
        log_name, label, _ = stages[stage]
        found = logs[log_name][0]
        parts = []
        # The setup repair may leave a few buffers of its own under hold names
        # without counting them as hold buffers, so hold cells beyond the
        # hold count are taken from the timing buffers that it inserted and
        # the layout does not keep under timing names.
        timing_kept = kinds["timing"]
        timing_spare = max(0, found["timing_buffers"] - timing_kept)
        for message, members in buffered_kinds:
            kept = sum(kinds[member] for member in members)
            if not kept:
                continue
            allowed = found[message]
            if message == "hold_buffers" and kept > allowed and timing_spare:
                borrowed = min(kept - allowed, timing_spare)
                allowed += borrowed
                hold_notes.append(f"{label}: {borrowed} of {kept:,} hold-named cells counted against the "
                              f"{found['timing_buffers']:,} buffers of the setup repair, which kept "
                              f"{timing_kept:,} under timing names")
            if kept > allowed:
                problems.append(f"{label}: {kept} cells of {message.replace('_', ' ')} in the layout, "
                                f"the log inserted {found[message]}")
            parts.append(f"{message.replace('_', ' ')} {found[message]:,} inserted, {kept:,} kept")
        if found["timing_buffers_unlogged"] or found["hold_buffers_unlogged"]:
            hold_notes.append(f"{label}: the setup repair added {found['timing_buffers_unlogged']} timing and "
                              f"{found['hold_buffers_unlogged']} hold-named buffers that its messages do not "
                              f"count, by the stage's own count of the cells it added")
        reasons = [f"{found[kind]:,} {words}" for kind, words in FINDINGS if found[kind]]
        line = f"  {label:<15} " + "; ".join(parts)
        if reasons:
            line += f"; repair found {', '.join(reasons)}"
        findings = sum(found[kind] for kind, words in FINDINGS)
        if found["repair_buffers_nets"] > findings:
            problems.append(f"{label}: repair buffered {found['repair_buffers_nets']:,} nets, but its log found "
                            f"only {findings:,} nets with a reason")
        if found["removed_buffers"]:
            line += f"; timing repair removed {found['removed_buffers']:,} buffers"
        log_lines.append(line)

    # TOTALS

    counts = Counter(classes.values())
    total = sum(counts.values())
    synthesized_before = sum(1 for name, master in before.items()
                             if KIT_CELL.search(master) and not TAP_MASTER.match(master))
    if "synthesis_cells" not in synthesis_seen:
        missing.append("synthesis: no cell count in the results")
    elif synthesis_found["synthesis_cells"] - len(macros) != synthesized_before:
        problems.append(f"synthesis gave {synthesis_found['synthesis_cells']} cells with {len(macros)} macros, "
                        f"but {synthesized_before} own cells stand before placement")
    final_count = re.findall(r"^cells (\d+):", logs[last_log][2], re.M)
    if not final_count:
        missing.append(f"{last_label}: no cell count in {last_log}.log")
    elif int(final_count[-1]) != total + len(fill) + len(unknown):
        problems.append(f"the {last_label} log counts {final_count[-1]} cells of the kit, the layout "
                        f"{total + len(fill) + len(unknown)}")
    if total + len(unknown) != len(own):
        problems.append(f"classes add up to {total}, the layout has {len(own)} own cells")
    removed = synthesized_before - counts["synthesized"] - counts["resized"] - counts["clock_gates"]

    # SPARES AGAINST THE LIST

    lost = sorted(name for name in spare_list if name not in final)
    remastered = sorted(name for name in spare_list if name in final and final[name] != spare_list[name])
    off_list = sorted(name for name in final if SPARE_NAME.match(name) and name not in spare_list)
    spare_line = (f"spare cells: {len(spare_list):,} on the list, {counts['spares']:,} of them in the layout, "
                  f"{len(off_list):,} more cells with spare names")
    if counts["spares"] != len(spare_list) or lost or remastered or off_list:
        problems.append(spare_line)
        if lost:
            problems.append(f"spare cells missing from the layout: {', '.join(lost[:6])}")
        if remastered:
            problems.append(f"spare cells with another master than the list's: {', '.join(remastered[:6])}")
        if off_list:
            masters = Counter(final[name] for name in off_list)
            problems.append(f"cells with spare names off the list ({', '.join(f'{n:,} {m}' for m, n in masters.items())})"
                            f", such as {', '.join(off_list[:4])}")

    # SPARES IN USE

    # A used spare is still the spare cell it was placed as, so it stays in
    # the spare row, and the used and free counts split that row.
    used_line = None
    if args.used:
        roles, used_problems = check_used(used, spare_rows, final)
        problems.extend(used_problems)
        in_use = len({row["instance"] for row in used if row["instance"] in spare_list})
        free = counts["spares"] - in_use
        used_line = (f"spare cells in use: {in_use:,} of the {counts['spares']:,} in the layout, by role "
                     f"{', '.join(f'{role} {roles[role]}' for role in USED_ROLES)}; {free:,} free")
        if in_use + free != counts["spares"] or in_use != len(used):
            problems.append(used_line)

    # HOLD BUFFERS BY CLASS

    hold_lines = []
    if hold_paths is not None:
        hold_names = {name for name, kind in classes.items() if kind == "hold"}
        hold_counts = Counter()
        hold_area = Counter()
        for name in sorted(hold_names & set(hold_paths)):
            try:
                kind = hold_class(hold_paths[name])
            except InputError as error:
                problems.append(str(error))
                continue
            hold_counts[kind] += 1
            hold_area[kind] += float(hold_paths[name]["area"])
        not_timed = sorted(hold_names - set(hold_paths))
        not_placed = sorted(set(hold_paths) - hold_names)
        if not_timed:
            problems.append(f"{len(not_timed)} hold buffers of the layout have no hold path row, such as "
                            f"{', '.join(not_timed[:4])}")
        if not_placed:
            problems.append(f"{len(not_placed)} hold path rows name no hold buffer of the layout, such as "
                            f"{', '.join(not_placed[:4])}")
        classed = sum(hold_counts.values())
        if classed != counts["hold"]:
            problems.append(f"hold classes add up to {classed:,}, the layout has {counts['hold']:,} hold buffers")
        hold_lines.append(f"{'hold buffers by class':<44} {'cells':>7} {'share':>6} {'area um2':>9}  asked for by")
        for kind, label, reason in HOLD_CLASSES:
            share = 100.0 * hold_counts[kind] / max(counts["hold"], 1)
            hold_lines.append(f"{'  ' + label:<44} {hold_counts[kind]:>7,} {share:>5.1f}% "
                              f"{hold_area[kind]:>9.2f}  {reason}")
        hold_lines.append(f"{'  all classes':<44} {classed:>7,} {100.0 * classed / max(counts['hold'], 1):>5.1f}% "
                          f"{sum(hold_area.values()):>9.2f}")

    # TABLE

    print(f"cell accounting of {final_def}")
    print(f"{'class':<44} {'cells':>7} {'share':>6}  added in")
    group = None
    for kind, label, row_group in ROWS:
        if row_group != group and row_group != "taps":
            print(f"{row_group}")
        group = row_group
        added_in = Counter(stages[stage_of[name]][1] for name, value in classes.items()
                           if value == kind and name in stage_of)
        where = ", ".join(f"{stage} {count:,}" for stage, count in added_in.items())
        if kind == "taps":
            where = "floorplan"
        elif kind == "spares":
            where = "spare stage"
        elif kind in ("synthesized", "resized", "clock_gates"):
            where = "synthesis"
        indent = "" if row_group == "taps" else "  "
        print(f"{indent + label:<44} {counts[kind]:>7,} {100.0 * counts[kind] / max(len(own), 1):>5.1f}%  {where}")
        if kind == "spares" and used_line:
            for part, value in (("in use by the metal change", in_use), ("free", free)):
                print(f"{'    ' + part:<44} {value:>7,} {100.0 * value / max(len(own), 1):>5.1f}%")
    print(f"{'own cells':<44} {total:>7,} {100.0 * total / max(len(own), 1):>5.1f}%")
    print(f"{'  without taps and end caps':<44} {total - counts['taps']:>7,}")
    print(f"{'  added after synthesis':<44} {total - counts['taps'] - synthesized_before + removed:>7,}")
    print(f"{'fill and decap':<44} {len(fill):>7,}")
    print(f"{'macros (tiles and SRAMs)':<44} {len(macros):>7,}")
    for line in hold_lines:
        print(line)
    print(f"synthesized own cells {synthesized_before:,}, of which {removed} were taken out by later stages")
    print(spare_line)
    if used_line:
        print(used_line)
    print("stage logs:")
    for line in log_lines:
        print(line)
    for line in folded:
        print(f"  buffers named load_slew, {line}")
    for line in hold_notes:
        print(f"  hold buffers, {line}")

    for line in unknown[:20]:
        print(f"cell accounting: cannot classify {line}")
    if len(unknown) > 20:
        print(f"cell accounting: {len(unknown) - 20} more that cannot be classified")
    for line in missing:
        print(f"cell accounting: missing in the logs: {line}")
    for line in problems:
        print(f"cell accounting: {line}")
    if unknown or missing or problems:
        print("cell accounting: FAIL")
        return 1
    print("cell accounting: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
