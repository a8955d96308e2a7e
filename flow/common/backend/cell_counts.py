#!/usr/bin/env python3
"""Cell counts of a synthesized netlist by unit, or of a routed DEF by class."""

import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
FILL = re.compile(r"sg13g2_(fill|decap)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"sg13g2_antenna")
SCAN_BUFFER = re.compile(r"scan_(en_tree|in_buffer|out_buffer)")

CLASSES = (
    "logic",
    "flops",
    "clock gates",
    "tree buffers and inverters",
    "repair and hold buffers",
    "scan buffers",
    "ties",
    "antenna diodes",
)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "specify", "endspecify"}


def plain_name(name):
    """Verilog or DEF name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Synthesized netlist by unit

def read_netlist(path):
    """{module: [(master, instance)]}, from a structural Verilog netlist."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        name = plain_name(match.group(1))
        body = match.group(2)
        # The port list ends at the first semicolon
        body = body.split(";", 1)[1] if ";" in body else ""
        cells = []
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS:
                continue
            master = plain_name(words[0])
            rest = statement.strip()[len(words[0]):].strip()
            if rest.startswith("#"):
                rest = rest[rest.index(")") + 1:].strip()
            instance = re.match(r"(\\\S+|[^\s(]+)", rest)
            if instance:
                cells.append((master, plain_name(instance.group(1))))
        modules[name] = cells
    return modules


def tally(modules, master, cache):
    """{'cells', 'flops', 'clock gates', 'macros'} of one instance of a master."""
    if master in cache:
        return cache[master]
    if master not in modules:
        library_cell = master.startswith("sg13g2_")
        return {"cells": int(library_cell), "flops": int(bool(FLOP.match(master))),
                "clock gates": int(bool(CLOCK_GATE.match(master))), "macros": int(not library_cell)}
    counts = {"cells": 0, "flops": 0, "clock gates": 0, "macros": 0}
    for below, _ in modules[master]:
        for key, value in tally(modules, below, cache).items():
            counts[key] += value
    cache[master] = counts
    return counts


def count_units(args):
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")
    units = []
    for entry in args.unit:
        label, _, patterns = entry.partition("=")
        units.append((label, patterns.split(",")))

    rows = {label: {"instances": 0, "cells": 0, "flops": 0, "clock gates": 0, "macros": 0}
            for label, _ in units}
    rest = {"instances": 0, "cells": 0, "flops": 0, "clock gates": 0, "macros": 0}
    cache = {}
    for master, instance in modules[args.top]:
        label = next((label for label, patterns in units
                      if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns)), None)
        if label is None:
            row = rest
        else:
            if master not in modules:
                sys.exit(f"{instance} ({master}) is no kept unit: synthesis flattened it")
            row = rows[label]
            row["instances"] += 1
        for key, value in tally(modules, master, cache).items():
            row[key] += value

    for label, row in rows.items():
        if not row["instances"]:
            sys.exit(f"unit {label} matches no instance of {args.top}")
    rows[args.rest] = rest

    print(f"{'unit':<28} {'copies':>6} {'cells':>7} {'flops':>6} {'gates':>6} {'macros':>6}")
    total = {"cells": 0, "flops": 0, "clock gates": 0, "macros": 0}
    for label, row in rows.items():
        print(f"{label:<28} {row['instances'] or '':>6} {row['cells']:>7} {row['flops']:>6} "
              f"{row['clock gates']:>6} {row['macros']:>6}")
        for key in total:
            total[key] += row[key]
    print(f"{'total':<28} {'':>6} {total['cells']:>7} {total['flops']:>6} "
          f"{total['clock gates']:>6} {total['macros']:>6}")


# ----------------------------------------------------------------------------
# Routed DEF by class

def read_def(path):
    """Components as (name, master, source), and the names of cells that drive a clock net."""
    components = []
    declared = None
    tree_drivers = set()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS" and section is None:
                section, declared = "components", int(words[1])
                continue
            if words[0] == "NETS" and section is None:
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = [line]
            else:
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                parts = text.split()
                source_type = re.search(r"\+ SOURCE (\w+)", text)
                components.append((plain_name(parts[1]), parts[2], source_type.group(1) if source_type else ""))
            elif re.search(r"\+ USE CLOCK\b", text):
                head = text.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN" and pin in ("X", "Y"):
                        tree_drivers.add(plain_name(instance))
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if declared != len(components):
        sys.exit(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return components, tree_drivers


def classify(name, master, source, tree_drivers):
    if FILL.match(master):
        return "fill"
    if not master.startswith("sg13g2_"):
        return "macros"
    if ANTENNA.match(master):
        return "antenna diodes"
    if TIE.match(master):
        return "ties"
    if FLOP.match(master):
        return "flops"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if TREE_CELL.match(master) and name in tree_drivers:
        return "tree buffers and inverters"
    if source == "TIMING":
        return "repair and hold buffers"
    if BUFFER.match(master) and SCAN_BUFFER.match(name):
        return "scan buffers"
    return "logic"


def count_classes(args):
    components, tree_drivers = read_def(args.def_file)
    counts = dict.fromkeys(CLASSES + ("fill", "macros"), 0)
    for name, master, source in components:
        counts[classify(name, master, source, tree_drivers)] += 1

    placed = sum(counts[name] for name in CLASSES)
    for name in CLASSES:
        print(f"{name:<28} {counts[name]:>7}")
    print(f"{'placed cells':<28} {placed:>7}")
    print(f"{'macros (not counted)':<28} {counts['macros']:>7}")
    print(f"{'fill (not counted)':<28} {counts['fill']:>7}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    units = commands.add_parser("units", help="a netlist synthesized with its units kept")
    units.add_argument("netlist")
    units.add_argument("--top", required=True)
    units.add_argument("--unit", action="append", default=[],
                       help="LABEL=PATTERN[,PATTERN]: instances of the top that make up a unit")
    units.add_argument("--rest", default="rest", help="label of the top's own cells")
    units.set_defaults(run=count_units)

    classes = commands.add_parser("classes", help="a routed DEF")
    classes.add_argument("def_file")
    classes.set_defaults(run=count_classes)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
