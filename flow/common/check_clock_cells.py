#!/usr/bin/env python3
"""Every buffer and inverter of a routed DEF's clock nets has drive 4 or more.

Weak and strong clock cells scale differently between the slow and the fast
corner, so a tree that mixes them moves the top's boundary balance from one
corner to the other. The kit's clock gates exist in drive 1 only and are
counted apart; each of them must drive a strong cell or registers directly.
"""

import argparse
import collections
import re
import sys

CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_(\d+)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
DRIVER_PINS = {"X", "Y", "GCLK"}


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise SystemExit(f"no {name} section")
    return text[start.end():end.start()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--least-drive", type=int, default=4)
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        masters[match.group(1)] = match.group(2)

    counts = collections.Counter()
    weak = []
    clock_nets = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        body = match.group(2)
        if "+ USE CLOCK" not in body:
            continue
        clock_nets += 1
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if pin not in DRIVER_PINS or inst not in masters:
                continue
            master = masters[inst]
            counts[master] += 1
            cell = CLOCK_CELL.match(master)
            if cell and int(cell.group(2)) < args.least_drive:
                weak.append(f"{inst} ({master}) drives {match.group(1)}")
            elif not cell and not CLOCK_GATE.match(master):
                weak.append(f"{inst} ({master}) drives {match.group(1)}, not a clock cell")

    if clock_nets == 0:
        raise SystemExit(f"{args.def_file}: no clock nets")
    for master, count in sorted(counts.items()):
        print(f"{master:16s} {count:5d}")
    for line in weak:
        print(f"FAIL {line}")
    if weak:
        print(f"CLOCK CELLS FAIL: {len(weak)} drivers of clock nets under drive {args.least_drive}")
        sys.exit(1)
    print(f"CLOCK CELLS PASS: {sum(counts.values())} drivers of {clock_nets} clock nets, "
          f"clock buffers and inverters of drive {args.least_drive} and more")


if __name__ == "__main__":
    main()
