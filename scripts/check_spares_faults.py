#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_floorplan import read_settings
from check_spares import (USED_HEADER, Layout, cone_driver, control_instances, manhattan, read_braced,
                          read_cells, read_spare_list, rule_subjects)

# COPIES

# A copy holds the lines of the inputs and is edited in place. Every
# component of these DEFs stands on one line, and a net's connections come
# before its wiring.


class Copy:
    def __init__(self, placed, chains, spares):
        self.placed = Path(placed).read_text().splitlines()
        self.chains = Path(chains).read_text().splitlines()
        lists = [Path(path).read_text().splitlines() for path in spares]
        self.spares = lists[0] + [line for lines in lists[1:] for line in lines[1:]]
        self.used = None

    def section(self, name):
        start = next(i for i, line in enumerate(self.placed) if line.startswith(f"{name} "))
        end = next(i for i in range(start, len(self.placed)) if self.placed[i].startswith(f"END {name}"))
        return start, end

    def recount(self, name, change):
        start, _ = self.section(name)
        count = int(self.placed[start].split()[1])
        self.placed[start] = f"{name} {count + change} ;"

    def component_line(self, instance):
        start, end = self.section("COMPONENTS")
        for index in range(start + 1, end):
            if self.placed[index].split()[1:2] == [instance]:
                return index
        raise ValueError(f"no component {instance}")

    def add_component(self, instance, master, origin):
        start, _ = self.section("COMPONENTS")
        self.placed.insert(start + 1, f"- {instance} {master} + PLACED ( {origin[0]} {origin[1]} ) N ;")
        self.recount("COMPONENTS", 1)

    def remove_component(self, instance):
        del self.placed[self.component_line(instance)]
        self.recount("COMPONENTS", -1)
        start, end = self.section("NETS")
        connection = re.compile(r"\( " + re.escape(instance) + r" \S+ \) ?")
        for index in range(start + 1, end):
            self.placed[index] = connection.sub("", self.placed[index])

    def add_net(self, net, pins):
        start, _ = self.section("NETS")
        self.placed.insert(start + 1, f"- {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;")
        self.recount("NETS", 1)

    def remove_net(self, net):
        start, end = self.section("NETS")
        first = next(i for i in range(start + 1, end) if self.placed[i].split()[:2] == ["-", net])
        last = next(i for i in range(first, end) if self.placed[i].rstrip().endswith(";"))
        del self.placed[first:last + 1]
        self.recount("NETS", -1)

    def set_master(self, instance, master):
        index = self.component_line(instance)
        words = self.placed[index].split()
        self.placed[index] = self.placed[index].replace(f" {words[2]} ", f" {master} ", 1)
        self.spares = [re.sub(r"^(\S+\t" + re.escape(instance) + r"\t)\S+", r"\g<1>" + master, line)
                       for line in self.spares]

    def disconnect(self, instance, pin):
        start, end = self.section("NETS")
        # Routed DEFs end a line on a connection, with no space after it.
        connection = re.compile(r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \)( |$)")
        for index in range(start + 1, end):
            if connection.search(self.placed[index]):
                self.placed[index] = connection.sub("", self.placed[index], count=1)
                return
        raise ValueError(f"{instance}/{pin} is on no net")

    def connect(self, net, instance, pin):
        start, end = self.section("NETS")
        index = next(i for i in range(start + 1, end) if self.placed[i].split()[:2] == ["-", net])
        self.placed[index] = self.placed[index].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)

    def origin(self, instance):
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.placed[self.component_line(instance)])
        return int(match.group(1)), int(match.group(2))

    def move(self, instance, dx_dbu, dy_dbu=0):
        index = self.component_line(instance)
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.placed[index])
        x, y = int(match.group(1)) + dx_dbu, int(match.group(2)) + dy_dbu
        self.placed[index] = self.placed[index][:match.start()] + f"( {x} {y} )" + self.placed[index][match.end():]

    def drop_list_rows(self, keep):
        self.spares = [self.spares[0]] + [line for line in self.spares[1:] if keep(line.split("\t"))]

    def chain_summary(self, number, change):
        line = self.chains[number]
        count = int(re.search(r" (\d+) flops", line).group(1))
        self.chains[number] = line.replace(f" {count} flops", f" {count + change} flops", 1)

    def first_chain_entries(self):
        blank = self.chains.index("")
        return blank + 1, next((i for i in range(blank + 1, len(self.chains)) if not self.chains[i]), len(self.chains))

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        paths = {name: folder / name for name in ("placed.def", "scan_chains.txt", "spares.tsv")}
        paths["placed.def"].write_text("\n".join(self.placed) + "\n")
        paths["scan_chains.txt"].write_text("\n".join(self.chains) + "\n")
        paths["spares.tsv"].write_text("\n".join(self.spares) + "\n")
        if self.used is not None:
            paths["used.tsv"] = folder / "used.tsv"
            paths["used.tsv"].write_text("\n".join(self.used) + "\n")
        return paths


class NotShown(Exception):
    """A case that this base cannot give."""


# ISLANDS TO BREAK


def island_covers(args):
    """Islands that alone keep a near-rule instance within the near radius."""
    settings = read_settings(args.settings)
    near, far = float(settings["spare_near_um"]), float(settings["spare_far_um"])
    cells = read_cells(args.lef)
    rows = [row for path in args.spares for row in read_spare_list(path)]
    layout = Layout(args.placed, cells)
    centres = {}
    for row in rows:
        centres.setdefault(row["island"], []).append(layout.centres[row["instance"]])
    centres = {island: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for island, points in centres.items()}
    spares = {row["instance"] for row in rows}
    flops = {name for name, master in layout.masters.items() if "SI" in cells[master]["pins"]}
    patterns = read_braced(args.settings, "spare_control_patterns")
    near_subjects, far_subjects, _ = rule_subjects(layout, cells, flops, spares, patterns)

    def sole(subjects, radius):
        found = set()
        for inst in subjects:
            inside = [island for island, centre in centres.items()
                      if manhattan(layout.centres[inst], centre) <= radius]
            if len(inside) == 1:
                found.add(inside[0])
        return found

    middle = sum(c[0] for c in centres.values()) / len(centres)
    context = {"cells": cells, "layout": layout, "rows": rows, "spares": spares, "flops": flops,
               "patterns": patterns, "centres": centres, "near": near, "far": far,
               "near_subjects": near_subjects, "far_subjects": far_subjects}
    return sole(near_subjects, near), middle, context


def plain(layout, name):
    """A name that the DEF holds without escapes, so that copies can edit it as text."""
    return layout.raw_names.get(name, name) == name and not re.search(r"[\[\]\\/]", name)


def die_area(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no DIEAREA")


# FAULTS


def faults(args):
    near_sole, middle, context = island_covers(args)
    layout, cells, rows, centres = context["layout"], context["cells"], context["rows"], context["centres"]
    near, far = context["near"], context["far"]
    first = sorted(centres)[0]
    by_role = {row["instance"]: row for row in rows}
    moved = sorted(near_sole)[0] if near_sole else None
    dbu = layout.dbu
    die = tuple(value / dbu for value in die_area(args.placed))

    # A used net: the one on the D pin of a flop of the design.
    flop = sorted(name for name, master in layout.masters.items()
                  if master.startswith("SDF") and not name.startswith("spare_"))[0]
    used_net = layout.net_of[(flop, "D")]

    def missing_cell(copy):
        copy.remove_component(f"spare_{first}_inv_1")
        copy.drop_list_rows(lambda fields: fields[1] != f"spare_{first}_inv_1")
        return f"spare_{first}_inv_1 taken out of the layout and the list"

    def wrong_master(copy):
        copy.set_master(f"spare_{first}_nand2_0", "NAND2x1_ASAP7_75t_SL")
        return f"spare_{first}_nand2_0 made a NAND2x1_ASAP7_75t_SL in the layout and the list"

    def off_tie(copy):
        copy.disconnect(f"spare_{first}_nor2_0", "A")
        return f"spare_{first}_nor2_0/A taken off its tie-low net"

    def output_used(copy):
        copy.connect(used_net, f"spare_{first}_buf", "Y")
        return f"spare_{first}_buf/Y put on {used_net} (D of {flop})"

    def spare_on_chain(copy):
        begin, _ = copy.first_chain_entries()
        copy.chains.insert(begin + 1, f"spare_{first}_flop_0")
        copy.chain_summary(0, 1)
        return f"spare_{first}_flop_0 put into chain 0"

    def flop_dropped(copy):
        begin, end = copy.first_chain_entries()
        name = copy.chains.pop(next(i for i in range(begin, end) if len(copy.chains[i].split()) == 1))
        copy.chain_summary(0, -1)
        return f"{name} taken out of chain 0"

    def island_moved(copy):
        if moved is None:
            raise NotShown("no island alone keeps a near-rule instance within the radius")
        shift = 50.0 if centres[moved][0] < middle else -50.0
        for name, row in by_role.items():
            if row["island"] == moved:
                copy.move(name, round(shift * dbu))
        copy.spares = [copy.spares[0]] + [
            "\t".join(f[:3] + [f"{float(f[3]) + shift:.3f}", f[4]]) if f[0] == moved else "\t".join(f)
            for f in (line.split("\t") for line in copy.spares[1:])]
        return f"island {moved} moved {shift:+.0f} um in x"

    # ISLANDS TAKEN OUT

    near_points = {name: layout.centres[name] for name in context["near_subjects"] if name in layout.centres}
    far_points = {name: layout.centres[name] for name in context["far_subjects"] if name in layout.centres}

    def islands_within(point, radius):
        return frozenset(island for island, centre in centres.items() if manhattan(point, centre) <= radius)

    def beyond(points, taken, radius):
        """Names of the points that no island left after the removal keeps within the radius."""
        kept = [centre for island, centre in centres.items() if island not in taken]
        return [name for name, point in points.items()
                if not any(manhattan(point, centre) <= radius for centre in kept)]

    def take_out(copy, taken):
        for name, row in by_role.items():
            if row["island"] in taken:
                copy.remove_component(name)
        for island in taken:
            copy.remove_net(f"spare_{island}_low")
            copy.remove_net(f"spare_{island}_high")
        copy.drop_list_rows(lambda fields: fields[0] not in taken)

    def islands_named(taken):
        return f"island{'s' if len(taken) > 1 else ''} {', '.join(sorted(taken))}"

    # The far-rule flop with the fewest islands within the far radius loses
    # all of them. Among equals, a flop whose islands no near-rule instance
    # needs is taken, so that the copy fails the far rule alone.
    far_choices = sorted((len(found), flop, found) for flop, found in
                         ((flop, islands_within(point, far)) for flop, point in far_points.items())
                         if 0 < len(found) < len(centres))
    fewest = [choice for choice in far_choices if choice[0] == far_choices[0][0]]
    far_choice = next((choice for choice in fewest if not beyond(near_points, choice[2], near)),
                      fewest[0] if fewest else None)

    def island_removed(copy):
        if far_choice is None:
            raise NotShown("every far-rule flop has every island within the far radius")
        _, far_flop, taken = far_choice
        take_out(copy, taken)
        return (f"{islands_named(taken)} taken out of the layout and the list, all within {far:g} um "
                f"of {far_flop}")

    # A second clock: the reset port's net, with no island of its own and
    # one flop of the first island moved onto it.
    second_clock = args.second_port
    second_net = layout.net_of[("PIN", second_clock)]

    def split_clocks(copy):
        copy.disconnect(f"spare_{first}_flop_1", "CLK")
        copy.connect(second_net, f"spare_{first}_flop_1", "CLK")
        return f"spare_{first}_flop_1/CLK put on {second_net}, checked with {second_clock} as a clock"

    # PATCH

    # The patched copy takes the first island's NAND2 off its ties, puts it
    # on the D nets of the two design flops nearest the island and gives its
    # output to the first of them, with a used list that names it.
    nand = f"spare_{first}_nand2_0"
    design_flops = sorted(
        (manhattan(layout.centres[name], centres[first]), name) for name, master in layout.masters.items()
        if master.startswith("SDF") and not name.startswith("spare_") and name in layout.centres
        and plain(layout, name) and plain(layout, layout.net_of.get((name, "D"), "")))
    if len(design_flops) < 2:
        raise ValueError("fewer than two design flops with plain names for the patch")
    patched_flop, other_flop = design_flops[0][1], design_flops[1][1]
    a_net, b_net = layout.net_of[(patched_flop, "D")], layout.net_of[(other_flop, "D")]
    used_row = f"{first}\t{nand}\t{layout.masters[nand]}\tAND term on the D of {patched_flop}"

    def patch(copy):
        for pin in ("A", "B"):
            copy.disconnect(nand, pin)
        copy.connect(a_net, nand, "A")
        copy.connect(b_net, nand, "B")
        copy.disconnect(patched_flop, "D")
        copy.add_net("patch_d", [(nand, "Y"), (patched_flop, "D")])
        copy.used = [("\t".join(USED_HEADER)), used_row]

    def patched(copy):
        patch(copy)
        return f"{nand} on {a_net} and {b_net}, driving {patched_flop}/D, and listed"

    def patched_unlisted(copy):
        patch(copy)
        copy.used = None
        return "the patched copy checked without --used"

    def used_left_tied(copy):
        patch(copy)
        copy.disconnect(nand, "B")
        copy.connect(f"spare_{first}_high", nand, "B")
        return f"{nand}/B put back on spare_{first}_high"

    def used_unwired(copy):
        patch(copy)
        copy.used.append(f"{first}\tspare_{first}_nand2_1\t{layout.masters[f'spare_{first}_nand2_1']}\tspare term")
        return f"spare_{first}_nand2_1 listed as well, still tied with its output open"

    def unused_connected(copy):
        patch(copy)
        copy.disconnect(f"spare_{first}_nor2_0", "A")
        copy.connect(b_net, f"spare_{first}_nor2_0", "A")
        return f"unlisted spare_{first}_nor2_0/A moved from its tie onto {b_net}"

    def wrong_spare(copy):
        patch(copy)
        copy.used[1] = used_row.replace(nand, f"spare_{first}_nand2_1")
        return f"spare_{first}_nand2_1 listed in place of {nand}"

    def unknown_listed(copy):
        patch(copy)
        copy.used.append(f"{first}\tspare_{first}_nand2_7\tNAND2x2_ASAP7_75t_SL\tspare term")
        return f"spare_{first}_nand2_7, which does not exist, listed as well"

    def design_listed(copy):
        patch(copy)
        copy.used.append(f"{first}\t{other_flop}\t{layout.masters[other_flop]}\tflag")
        return f"the design flop {other_flop} listed as well"

    # The patched flop is the first island's flop behind the island's clock
    # gate, with its data and scan pins on the same two design nets, its
    # output on the first flop's D and its place at the head of chain 0.
    spare_gate, spare_flop = f"spare_{first}_gate", f"spare_{first}_flop_0"
    flop_rows = [f"{first}\t{spare_gate}\t{layout.masters[spare_gate]}\tgate of the new flag",
                 f"{first}\t{spare_flop}\t{layout.masters[spare_flop]}\tnew flag"]

    def patch_flop(copy, chained=True):
        for pin in ("ENA", "SE"):
            copy.disconnect(spare_gate, pin)
        copy.connect(a_net, spare_gate, "ENA")
        copy.connect(b_net, spare_gate, "SE")
        copy.disconnect(spare_flop, "CLK")
        copy.add_net("patch_gated_clock", [(spare_gate, "GCLK"), (spare_flop, "CLK")])
        for pin, net in (("D", a_net), ("SE", b_net), ("SI", b_net)):
            copy.disconnect(spare_flop, pin)
            copy.connect(net, spare_flop, pin)
        copy.disconnect(patched_flop, "D")
        copy.add_net("patch_flag", [(spare_flop, "QN"), (patched_flop, "D")])
        copy.used = [("\t".join(USED_HEADER))] + flop_rows
        if chained:
            begin, _ = copy.first_chain_entries()
            copy.chains.insert(begin, spare_flop)
            copy.chain_summary(0, 1)

    def flop_patched(copy):
        patch_flop(copy)
        return f"{spare_flop} behind {spare_gate}, driving {patched_flop}/D, put into chain 0, both listed"

    def flop_unchained(copy):
        patch_flop(copy, chained=False)
        return f"the patched and listed {spare_flop} left off the chains"

    # CONE DRIVERS

    # Drivers that only one cone reaches and that nothing else puts under
    # the near rule, so that taking out their islands fails the rule only if
    # the cone is traced to them.
    spares, flops = context["spares"], context["flops"]
    gates, drivers, registers, _, _, cones = control_instances(layout, cells, flops, spares, context["patterns"])
    enable_of = {}
    for gate in gates:
        enable_of.setdefault(cone_driver(layout, cells, layout.net_of.get((gate, "ENA"))), []).append(gate)
    cone_of = {}
    for register, driver in cones.items():
        cone_of.setdefault(driver, []).append(register)

    def alone(driver):
        return (driver is not None and driver not in flops and driver not in gates and plain(layout, driver)
                and len(enable_of.get(driver, [])) + len(cone_of.get(driver, [])) == 1)

    pair_gates = sorted(gate for driver, found in enable_of.items() if alone(driver) for gate in found
                        if plain(layout, gate) and plain(layout, layout.net_of.get((gate, "ENA"), "")))
    cone_registers = sorted(register for driver, found in cone_of.items() if alone(driver) for register in found)

    # A driver fails the near rule once the islands within 3 um beyond the
    # near radius of its place are taken out. Its gate or register stands a
    # cell or two away and would lose the same islands, so the driver is
    # moved by the shortest step at which every other near-rule instance and
    # the witnesses, the places that a check without the tracing would
    # measure, keep an island. Steps that also strand a flop come last.
    span = int(max(die[2] - die[0], die[3] - die[1])) + 1
    steps = sorted(((dx, dy) for dx in range(-span, span + 1) for dy in range(-span, span + 1)),
                   key=lambda step: (abs(step[0]) + abs(step[1]), step))

    def clearing(driver, witnesses):
        """The step, the islands to take out and whether a flop loses its far islands, or None."""
        others = {name: point for name, point in near_points.items() if name != driver}
        others.update(witnesses)
        judged = {}
        fallback = None
        for dx, dy in steps:
            point = (layout.centres[driver][0] + dx, layout.centres[driver][1] + dy)
            if not (die[0] + 2 <= point[0] <= die[2] - 2 and die[1] + 2 <= point[1] <= die[3] - 2):
                continue
            taken = islands_within(point, near + 3)
            if taken not in judged:
                usable = len(taken) < len(centres) and not beyond(others, taken, near)
                judged[taken] = usable, usable and bool(beyond(far_points, taken, far))
            usable, lone = judged[taken]
            if usable and not lone:
                return (dx, dy), taken, False
            if usable and fallback is None:
                fallback = (dx, dy), taken, True
        return fallback

    def first_clearing(candidates):
        """The first candidate whose clearing keeps the far rule, else the first with any."""
        fallback = None
        for name, driver, witnesses in candidates:
            found = clearing(driver, witnesses)
            if found is not None and not found[2]:
                return name, driver, found
            if found is not None and fallback is None:
                fallback = name, driver, found
        return fallback

    # Pair witness: the centre of the inverters put at the gate's origin
    pair_size = cells["INVx1_ASAP7_75t_R"]["size"]

    def pair_candidates():
        for gate in pair_gates:
            gate_size = cells[layout.masters[gate]]["size"]
            witness = tuple(layout.centres[gate][axis] + (pair_size[axis] - gate_size[axis]) / 2 for axis in (0, 1))
            yield gate, cone_driver(layout, cells, layout.net_of[(gate, "ENA")]), {"the pair": witness}

    # Register witnesses: every control register, as the rule measured them
    register_points = {name: layout.centres[name] for name in registers if name in layout.centres}

    def moved_and_taken(driver, found):
        (dx, dy), taken, _ = found
        change = f"{driver} moved ({dx:+d}, {dy:+d}) um"
        if taken:
            change += f" and {islands_named(taken)} within {near + 3:g} um of its new place taken out"
        return change

    def no_clearing(witness):
        return NotShown(f"no place in the die whose islands within {near + 3:g} um can go while every other "
                        f"control cell and {witness} keep one within {near:g} um")

    def inverter_pair(copy):
        if not pair_gates:
            raise NotShown("no clock gate whose enable driver no other cone reaches")
        choice = first_clearing(pair_candidates())
        if choice is None:
            raise no_clearing("the pair")
        pair_gate, pair_driver, found = choice
        enable = layout.net_of[(pair_gate, "ENA")]
        origin = copy.origin(pair_gate)
        copy.add_component("fault_pair_0", "INVx1_ASAP7_75t_R", origin)
        copy.add_component("fault_pair_1", "INVx1_ASAP7_75t_R", origin)
        copy.disconnect(pair_gate, "ENA")
        copy.connect(enable, "fault_pair_0", "A")
        copy.add_net("fault_pair_middle", [("fault_pair_0", "Y"), ("fault_pair_1", "A")])
        copy.add_net("fault_pair_enable", [("fault_pair_1", "Y"), (pair_gate, "ENA")])
        copy.move(pair_driver, round(found[0][0] * dbu), round(found[0][1] * dbu))
        take_out(copy, found[1])
        return f"an inverter pair put at {pair_gate}/ENA, its driver {moved_and_taken(pair_driver, found)}"

    def register_cone(copy):
        if not cone_registers:
            raise NotShown("no control register whose cone driver no other cone reaches")
        choice = first_clearing((register, cones[register], register_points) for register in cone_registers)
        if choice is None:
            raise no_clearing("the control registers")
        cone_register, register_driver, found = choice
        copy.move(register_driver, round(found[0][0] * dbu), round(found[0][1] * dbu))
        take_out(copy, found[1])
        return f"the driver of the D cone of {cone_register}, {moved_and_taken(register_driver, found)}"

    # Each case: label, items that must fail (none: must pass), change, extra clock ports.
    return (
        ("missing cell", ("island contents",), missing_cell),
        ("wrong master", ("island contents",), wrong_master),
        ("input off its tie", ("ties",), off_tie),
        ("output on a used net", ("no spare on a used net",), output_used),
        ("spare on a chain", ("scan chains",), spare_on_chain),
        ("flop off the chains", ("scan chains",), flop_dropped),
        ("island moved away", ("near rule",), island_moved),
        ("island removed", ("far rule",), island_removed),
        ("clocks split", ("islands by clock",), split_clocks, [second_clock]),
        ("patched with its list", (), patched),
        ("patched, no list", ("ties", "no spare on a used net"), patched_unlisted),
        ("used spare left tied", ("used spares",), used_left_tied),
        ("used spare unwired", ("used spares",), used_unwired),
        ("unused spare connected", ("ties", "no spare on a used net"), unused_connected),
        ("wrong spare listed", ("used spares", "ties", "no spare on a used net"), wrong_spare),
        ("flop patched, listed", (), flop_patched),
        ("used flop off the chains", ("scan chains",), flop_unchained),
        ("unknown instance listed", ("used list",), unknown_listed),
        ("design cell listed", ("used list",), design_listed),
        ("inverter pair", ("near rule",), inverter_pair),
        ("register cone driver", ("near rule",), register_cone),
    )


def run_check(args, paths, ports=()):
    command = [sys.executable, str(Path(__file__).with_name("check_spares.py")), "--settings", args.settings,
               "--placed", str(paths["placed.def"]), "--chains", str(paths["scan_chains.txt"]),
               "--spares", str(paths["spares.tsv"])]
    if "used.tsv" in paths:
        command += ["--used", str(paths["used.tsv"])]
    for port in list(args.clock_port) + list(ports):
        command += ["--clock-port", port]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    items = {}
    for line in result.stdout.splitlines():
        if line.startswith(("PASS  ", "FAIL  ")) and ":" in line:
            name = re.sub(r" \([\d.]+ um\)$", "", line.split(":")[0][len("FAIL  "):])
            items[name] = line.startswith("PASS")
    return result.returncode, items, result.stdout


def main():
    parser = argparse.ArgumentParser(
        description="Runs the spare check on bad copies of its inputs; each copy must fail its own check.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed", required=True, help="DEF on which the spare check is run")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", action="append", required=True, help="a spare list, repeated")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-port", action="append", required=True, help="a clock port, repeated")
    parser.add_argument("--second-port", required=True, help="an input port to name as a second clock")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--keep", action="store_true", help="keep the DEF of every copy, not only of the misses")
    args = parser.parse_args()
    out = Path(args.out)

    print(f"spare check faults on copies of {args.placed}, {args.chains} and {' '.join(args.spares)}")
    try:
        cases = faults(args)
        good = Copy(args.placed, args.chains, args.spares)
        code, good_items, output = run_check(args, good.write(out / "good"))
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL  the copies could not be made: {type(error).__name__}: {error}")
        return 2
    (out / "good" / "check.txt").write_text(output)
    if code not in (0, 1) or not good_items:
        print(output)
        print("FAIL  the check cannot read the good copy, so no fault can be shown")
        return 1
    good_fails = [name for name, ok in good_items.items() if not ok]
    if not args.keep:
        (out / "good" / "placed.def").unlink()
    # A case can only be shown on an item that passes on the good copy.
    print(f"{'good copy':<24} " + ("passes every check" if not good_fails else
                                   f"fails {', '.join(repr(name) for name in good_fails)}, "
                                   f"so no case can be shown on {'it' if len(good_fails) == 1 else 'them'}"))

    caught = 0
    unshown = 0
    for label, expected, make, *ports in cases:
        folder = out / label.replace(" ", "_").replace(",", "")
        try:
            copy = Copy(args.placed, args.chains, args.spares)
            change = make(copy)
            code, items, output = run_check(args, copy.write(folder), *ports)
        except NotShown as reason:
            unshown += 1
            print(f"{label:<24} NOT SHOWN  {reason}")
            continue
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            print(f"{label:<24} MISSED  the copy could not be made: {type(error).__name__}: {error}")
            continue
        (folder / "check.txt").write_text(output)
        failed = [name for name, ok in items.items() if not ok]
        new = [name for name in failed if name not in good_fails]
        blocked = [name for name in expected if name in good_fails]
        if blocked:
            unshown += 1
            print(f"{label:<24} NOT SHOWN  {change}; {', '.join(repr(n) for n in blocked)} fails on the good copy")
            if not args.keep:
                (folder / "placed.def").unlink()
            continue
        if expected:
            # A copy that the check cannot read shows nothing (exit 2).
            ok = code == 1 and all(name in failed for name in expected)
            verdict = f"fails {', '.join(repr(name) for name in expected)}"
        else:
            ok = code in (0, 1) and bool(items) and not new and all(name in items for name in good_items)
            verdict = "passes every check that the good copy passes"
        caught += ok
        if ok:
            print(f"{label:<24} {'caught' if expected else 'passes'}  {change}; {verdict}")
            if not args.keep:
                (folder / "placed.def").unlink()
        else:
            print(f"{label:<24} MISSED  {change}; exit {code}, failed {failed or 'nothing'}")
        others = [name for name in new if name not in expected]
        if others and ok:
            print(f"{'':<24} also fails {', '.join(repr(name) for name in others)}")
    print(f"spare check faults: {caught} of {len(cases)} caught or passing as they must"
          + (f", {unshown} not shown on this base" if unshown else ""))
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
