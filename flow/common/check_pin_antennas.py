#!/usr/bin/env python3
"""Checks the antenna figures of a block's abstract LEF against its layout.

Each signal pin of the abstract must state the gate area behind it
(ANTENNAGATEAREA) where any gate lies on its net inside the block, and the
diffusion area (ANTENNADIFFAREA) where a driver or a diode does. The
expected figures are summed from the routed DEF and the cells' own LEF
figures; a stated figure more than 1% away from them fails, and so does a
pin with a gate or a diffusion behind it and no figure at all. The level
above judges its nets into the block by these figures, so a missing one
would pass wires that break the rule in the merged GDS.

Prints one line a pin kind and the worst differences, and exits 1 on any
miss.
"""

import argparse
import re
import sys

TOLERANCE = 0.01


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


def read_cell_lef(path, cells):
    """Adds each macro's pins with their gate and diffusion areas."""
    text = strip_comments(open(path, encoding="utf-8", errors="replace").read())
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins = cells.setdefault(macro, {})
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            pins[pin] = pin_figures(pin_body)
    return cells


def pin_figures(body):
    gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.eE+-]+)", body)]
    diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.eE+-]+)", body)]
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    use = re.search(r"USE\s+(\w+)", body)
    return {
        "gate": gate, "diff": diff,
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
    }


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components by instance, pins by net, and each net's instance pins."""
    text = open(path, encoding="utf-8", errors="replace").read()
    section = lambda name: re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    found = {name: section(name) for name in ("COMPONENTS", "PINS", "NETS")}
    missing = [name for name, match in found.items() if not match]
    if missing:
        raise SystemExit(f"{path}: no {', '.join(missing)} section")
    components = {}
    for statement in found["COMPONENTS"].group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[unescape(words[1])] = words[2]
    pin_net = {}
    for statement in found["PINS"].group(1).split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement, re.M)
        if match:
            pin_net[unescape(match.group(1))] = unescape(match.group(2))
    nets = {}
    for statement in re.split(r";\s*\n", found["NETS"].group(1)):
        head = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not head:
            continue
        connections = head.group(2).split("+", 1)[0]
        terms = [(unescape(inst), term) for inst, term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                 if inst != "PIN"]
        nets[unescape(head.group(1))] = terms
    return components, pin_net, nets


def near(stated, expected):
    return abs(stated - expected) <= TOLERANCE * max(expected, 1e-9)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("abstract", help="the block's abstract LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the cells and macros inside it")
    args = parser.parse_args()

    cells = {}
    for path in args.cell_lef:
        read_cell_lef(path, cells)
    abstract = {}
    read_cell_lef(args.abstract, abstract)
    if len(abstract) != 1:
        raise SystemExit(f"{args.abstract}: {len(abstract)} macros, expected one")
    block, pins = next(iter(abstract.items()))
    components, pin_net, nets = read_def(args.def_file)

    misses = []
    counts = {}
    unknown = set()
    for pin, stated in sorted(pins.items()):
        if stated["use"] in ("POWER", "GROUND"):
            continue
        net = pin_net.get(pin)
        if net is None:
            misses.append(f"{pin}: not in the DEF's pins")
            continue
        gate = diff = 0.0
        for inst, term in nets.get(net, []):
            master = components.get(inst)
            if master is None:
                misses.append(f"{pin}: instance {inst} of net {net} is not a component")
                continue
            figures = cells.get(master, {}).get(term)
            if figures is None:
                unknown.add(f"{master}/{term}")
                continue
            gate += sum(figures["gate"])
            diff += sum(figures["diff"])
        key = (stated["direction"], gate > 0, diff > 0)
        counts[key] = counts.get(key, 0) + 1
        for kind, expected in (("gate", gate), ("diff", diff)):
            values = stated[kind]
            if expected > 0 and not values:
                misses.append(f"{pin}: {expected:.4f} um2 of {kind} area behind it, none stated")
            elif values and not near(max(values), expected):
                misses.append(f"{pin}: {kind} area stated {max(values):.4f}, {expected:.4f} um2 behind it")
    if unknown:
        misses.append(f"no LEF figures for {len(unknown)} cell pins: {', '.join(sorted(unknown)[:5])}")

    print(f"{block}: {sum(counts.values())} signal pins")
    for (direction, gate, diff), count in sorted(counts.items()):
        behind = " and ".join(kind for kind, present in (("gate", gate), ("diffusion", diff)) if present) or "nothing"
        print(f"  {count:4d} {direction.lower()} pins with {behind} behind them")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL {len(misses)} pins or cells without true antenna figures")
        return 1
    print("PASS every pin states the gate and diffusion area behind it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
