#!/usr/bin/env python3
"""Slice timing view for the clock tree builder, aimed at the slice's boundary registers."""

import argparse
import re


def read_boundary(path):
    """Mean latency of the slice registers behind its pins, and the clock pin slew it was measured at."""
    with open(path) as table:
        head = table.readline()
        slew = re.search(r"clock pin slew ([\d.]+) ns", head)
        if not slew:
            raise SystemExit(f"{path}: no clock pin slew in its first line")
        times = []
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"{path}: unparsed line {line.strip()!r}")
            times += [float(fields[1]), float(fields[2])]
    if not times:
        raise SystemExit(f"{path}: no pins")
    return sum(times) / len(times), float(slew.group(1))


def interpolate(index, values, x):
    """Linear in the slew, and along the last segment beyond the table."""
    i = 1
    while i < len(index) - 1 and x > index[i]:
        i += 1
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the slice's timing view at one corner")
    parser.add_argument("--boundary", required=True, help="latency of the slice's boundary registers at that corner")
    parser.add_argument("--out", required=True, help="view for the tree builder")
    args = parser.parse_args()

    with open(args.view) as view:
        text = view.read()
    target, slew = read_boundary(args.boundary)

    # The clock pin's timing groups of both clock tree path kinds
    pin = text.find('pin("clk_bm")')
    if pin < 0:
        raise SystemExit(f"{args.view}: no pin clk_bm")
    groups = {}
    for kind in ("min", "max"):
        match = re.compile(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;").search(text, pin)
        if not match:
            raise SystemExit(f"{args.view}: no {kind}_clock_tree_path on clk_bm")
        for edge in ("cell_rise", "cell_fall"):
            table = re.compile(rf'{edge}\((\w+)\)\s*\{{\s*values\("([^"]+)"\)').search(text, match.end())
            if not table:
                raise SystemExit(f"{args.view}: no {edge} table of {kind}_clock_tree_path")
            groups[kind, edge] = table

    # The latest leaf against the slew at the pin
    template = re.search(rf'lu_table_template\({groups["max", "cell_rise"].group(1)}\)\s*\{{[^}}]*index_1\("([^"]+)"', text)
    if not template:
        raise SystemExit(f"{args.view}: no template {groups['max', 'cell_rise'].group(1)}")
    index = [float(value) for value in template.group(1).split(",")]
    latest = [float(value) for value in groups["max", "cell_rise"].group(2).split(",")]
    offset = target - interpolate(index, latest, slew)

    # Both kinds, rise and fall, become the latest leaf's tables moved by the
    # offset, so that the builder aims at the boundary registers whichever
    # table it reads
    replacements = []
    for (kind, edge), table in groups.items():
        values = ",".join(f"{float(value) + offset:.5f}" for value in groups["max", edge].group(2).split(","))
        replacements.append((table.start(2), table.end(2), values))
    for begin, finish, values in sorted(replacements, reverse=True):
        text = text[:begin] + values + text[finish:]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: clock tree paths at {target:.3f} ns for a pin slew of {slew} ns, "
          f"{1000 * offset:+.0f} ps from the latest leaf")


if __name__ == "__main__":
    main()
