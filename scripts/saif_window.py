#!/usr/bin/env python3
import argparse
import re
import sys

# Both files come from one simulation model and one run, stopped at two
# times, so their lines pair up one to one and only the counts differ.
NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="activity file of the run stopped at the window start")
    parser.add_argument("end", help="activity file of the run stopped at the window end")
    parser.add_argument("output")
    args = parser.parse_args()

    nets = 0
    with open(args.start) as start, open(args.end) as end, open(args.output, "w") as output:
        duration = None
        for number, (early, late) in enumerate(zip(start, end), 1):
            early_net = NET.match(early.rstrip("\n"))
            late_net = NET.match(late.rstrip("\n"))
            if early_net and late_net and early_net.group(2) == late_net.group(2):
                high = int(late_net.group(4)) - int(early_net.group(4))
                toggles = int(late_net.group(5)) - int(early_net.group(5))
                if duration is None or high < 0 or toggles < 0:
                    sys.exit(f"saif window: line {number} goes back in time")
                output.write(f"{late_net.group(1)}({late_net.group(2)} (T0 {duration - high}) (T1 {high}) "
                             f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
                continue
            early_duration = DURATION.match(early.strip())
            late_duration = DURATION.match(late.strip())
            if early_duration and late_duration:
                duration = int(late_duration.group(1)) - int(early_duration.group(1))
                if duration <= 0:
                    sys.exit("saif window: the end run did not stop after the start run")
                output.write(f"(DURATION {duration})\n")
                continue
            if early != late:
                sys.exit(f"saif window: the files differ in structure at line {number}")
            output.write(late)
        for extra in (start.readline(), end.readline()):
            if extra:
                sys.exit("saif window: one file is longer than the other")
    if nets == 0:
        sys.exit("saif window: no nets")
    print(f"saif window: {nets} bits over {duration} time units")


if __name__ == "__main__":
    main()
