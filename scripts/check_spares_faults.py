#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_floorplan import read_settings
from check_spares import Layout, control_instances, manhattan, read_braced, read_cells, read_spare_list

# COPIES

# A copy holds the lines of the three inputs and is edited in place. Every
# component of these DEFs stands on one line.


class Copy:
    def __init__(self, placed, chains, spares):
        self.placed = Path(placed).read_text().splitlines()
        self.chains = Path(chains).read_text().splitlines()
        self.spares = Path(spares).read_text().splitlines()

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

    def remove_component(self, instance):
        del self.placed[self.component_line(instance)]
        self.recount("COMPONENTS", -1)
        start, end = self.section("NETS")
        connection = re.compile(r"\( " + re.escape(instance) + r" \S+ \) ?")
        for index in range(start + 1, end):
            self.placed[index] = connection.sub("", self.placed[index])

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
        connection = f"( {instance} {pin} ) "
        for index in range(start + 1, end):
            if connection in self.placed[index]:
                self.placed[index] = self.placed[index].replace(connection, "", 1)
                return
        raise ValueError(f"{instance}/{pin} is on no net")

    def connect(self, net, instance, pin):
        start, end = self.section("NETS")
        index = next(i for i in range(start + 1, end) if self.placed[i].split()[:2] == ["-", net])
        self.placed[index] = self.placed[index].replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)

    def move(self, instance, dx_dbu):
        index = self.component_line(instance)
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.placed[index])
        x = int(match.group(1)) + dx_dbu
        self.placed[index] = self.placed[index][:match.start()] + f"( {x} {match.group(2)} )" + \
            self.placed[index][match.end():]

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
        return paths


# ISLANDS TO BREAK


def island_covers(args):
    """Islands that alone keep a control cell within the near radius, and
    islands that alone keep some other flop within the far radius."""
    settings = read_settings(args.settings)
    near, far = float(settings["spare_near_um"]), float(settings["spare_far_um"])
    cells = read_cells(args.lef)
    rows = read_spare_list(args.spares)
    layout = Layout(args.placed, cells)
    centres = {}
    for row in rows:
        centres.setdefault(row["island"], []).append(layout.centres[row["instance"]])
    centres = {island: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for island, points in centres.items()}
    spares = {row["instance"] for row in rows}
    flops = {name for name, master in layout.masters.items() if "SI" in cells[master]["pins"]}
    gates, drivers, registers, _, _ = control_instances(
        layout, cells, flops, spares, read_braced(args.settings, "spare_control_patterns"))
    control = gates | drivers | registers

    def sole(subjects, radius):
        found = set()
        for inst in subjects:
            inside = [island for island, centre in centres.items()
                      if manhattan(layout.centres[inst], centre) <= radius]
            if len(inside) == 1:
                found.add(inside[0])
        return found

    middle = sum(c[0] for c in centres.values()) / len(centres)
    return sole(control, near), sole(flops - spares - control, far), centres, middle, layout, rows


# FAULTS


def faults(args):
    near_sole, far_sole, centres, middle, layout, rows = island_covers(args)
    first = sorted(centres)[0]
    by_role = {row["instance"]: row for row in rows}
    moved = sorted(near_sole)[0] if near_sole else None
    removed = sorted(far_sole - near_sole or far_sole)[0] if far_sole else None
    if moved is None or removed is None:
        raise ValueError("no island is alone in covering a control cell or a flop")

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
        shift = 50.0 if centres[moved][0] < middle else -50.0
        for name, row in by_role.items():
            if row["island"] == moved:
                copy.move(name, round(shift * layout.dbu))
        copy.spares = [copy.spares[0]] + [
            "\t".join(f[:3] + [f"{float(f[3]) + shift:.3f}", f[4]]) if f[0] == moved else "\t".join(f)
            for f in (line.split("\t") for line in copy.spares[1:])]
        return f"island {moved} moved {shift:+.0f} um in x"

    def island_removed(copy):
        for name, row in by_role.items():
            if row["island"] == removed:
                copy.remove_component(name)
        copy.remove_net(f"spare_{removed}_low")
        copy.remove_net(f"spare_{removed}_high")
        copy.drop_list_rows(lambda fields: fields[0] != removed)
        return f"island {removed} taken out of the layout and the list"

    # A second clock: the reset port's net, with no island of its own and
    # one flop of the first island moved onto it.
    second_clock = args.second_port
    second_net = layout.net_of[("PIN", second_clock)]

    def split_clocks(copy):
        copy.disconnect(f"spare_{first}_flop_1", "CLK")
        copy.connect(second_net, f"spare_{first}_flop_1", "CLK")
        return f"spare_{first}_flop_1/CLK put on {second_net}, checked with {second_clock} as a clock"

    return (
        ("missing cell", "island contents", missing_cell),
        ("wrong master", "island contents", wrong_master),
        ("input off its tie", "ties", off_tie),
        ("output on a used net", "no spare on a used net", output_used),
        ("spare on a chain", "scan chains", spare_on_chain),
        ("flop off the chains", "scan chains", flop_dropped),
        ("island moved away", "near rule", island_moved),
        ("island removed", "far rule", island_removed),
        ("clocks split", "islands by clock", split_clocks, [second_clock]),
    )


def run_check(args, paths, ports=()):
    command = [sys.executable, str(Path(__file__).with_name("check_spares.py")), "--settings", args.settings,
               "--placed", str(paths["placed.def"]), "--chains", str(paths["scan_chains.txt"]),
               "--spares", str(paths["spares.tsv"]), "--clock-port", args.clock_port]
    for port in ports:
        command += ["--clock-port", port]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = [line.split(":")[0][len("FAIL  "):] for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    failed = [re.sub(r" \([\d.]+ um\)$", "", name) for name in failed]
    return result.returncode, failed, result.stdout


def main():
    parser = argparse.ArgumentParser(
        description="Runs the spare check on bad copies of its inputs; each copy must fail its own check.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed", required=True, help="DEF on which every spare check passes")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--second-port", required=True, help="an input port to name as a second clock")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()
    out = Path(args.out)

    print(f"spare check faults on copies of {args.placed}, {args.chains} and {args.spares}")
    try:
        cases = faults(args)
        good = Copy(args.placed, args.chains, args.spares)
        code, failed, output = run_check(args, good.write(out / "good"))
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL  the copies could not be made: {type(error).__name__}: {error}")
        return 2
    if code != 0:
        print(output)
        print("FAIL  the good copy does not pass, so no fault can be shown")
        return 1
    print(f"{'good copy':<22} passes every check")

    caught = 0
    for label, expected, make, *ports in cases:
        folder = out / label.replace(" ", "_")
        try:
            copy = Copy(args.placed, args.chains, args.spares)
            change = make(copy)
            code, failed, output = run_check(args, copy.write(folder), *ports)
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            print(f"{label:<22} FAIL  the copy could not be made: {type(error).__name__}: {error}")
            continue
        (folder / "check.txt").write_text(output)
        others = [name for name in failed if name != expected]
        # A copy that the check cannot read shows nothing (exit 2).
        ok = code == 1 and expected in failed
        caught += ok
        print(f"{label:<22} {'caught' if ok else 'MISSED'}  {change}; fails {expected!r}"
              if ok else f"{label:<22} MISSED  {change}; exit {code}, failed {failed or 'nothing'}")
        if others:
            print(f"{'':<22} also fails {', '.join(repr(name) for name in others)}")
    print(f"spare check faults: {caught} of {len(cases)} caught")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
