#!/usr/bin/env python3
"""Cells the layout added to one level: the stage that added them, their kind and what they drive."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common" / "backend"))
import cell_counts  # noqa: E402

KINDS = (
    ("rebuffer", r"rebuffer\d+$"),
    ("hold", r"hold\d+$"),
    ("fanout", r"fanout\d+$"),
    ("input", r"input\d+$"),
    ("output", r"output\d+$"),
    ("load slew", r"load_slew\d+$"),
    ("max length", r"max_length\d+$"),
    ("wire", r"wire\d+$"),
    ("split", r"split\d+$"),
    ("clock tree", r"(clkbuf|clkload|clkinv|delaybuf|cts)_?"),
    ("scan", r"scan_"),
    ("antenna", r"ANTENNA"),
    ("tie", r"tie_(hi|lo)"),
)
SRAM = re.compile(r"RM_IHPSG13_")
SLICE = "dbf_slice"
SRAM_PINS = (("address", r"ADDR"), ("data", r"DIN"), ("mask", r"BM"), ("write/chip enable", r"[WMR]EN"))


def plain(name):
    return cell_counts.plain_name(name)


def kind_of(name):
    return next((kind for kind, pattern in KINDS if re.match(pattern, name)), "other")


def unit_label(name):
    """g_element[3].u_interp.x becomes g_element*.u_interp, u_ctrl.x becomes u_ctrl"""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return re.sub(r"\[\d+\]", "*", parts[0]) + "." + parts[1]
    return parts[0]


# ----------------------------------------------------------------------------
# Dumps of the router

def read_dump(path):
    """{name: (master, [(pin, direction, net)])} and [(port, direction, net)]"""
    instances = {}
    ports = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "inst":
                pins = [tuple(word.rsplit(":", 2)) for word in words[4:]]
                instances[plain(words[1])] = (words[2], [(pin, way, plain(net)) for pin, way, net in pins])
            elif words[0] == "port":
                ports.append((plain(words[1]), words[2], plain(words[3])))
    return instances, ports


class Netlist:
    """Drivers and loads of every net of the final database"""

    def __init__(self, instances, ports):
        self.masters = {name: master for name, (master, _) in instances.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, (_, pins) in instances.items():
            for pin, way, net in pins:
                if way == "OUTPUT":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)
        for port, way, net in ports:
            if way == "INPUT":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))


# ----------------------------------------------------------------------------
# Classes of loads and drivers

def load_class(netlist, name, pin):
    if name == "PORT":
        return "output port"
    master = netlist.masters[name]
    if SRAM.match(master):
        bare = re.sub(r"^[AB]_(BIST_)?", "", pin)
        return "SRAM " + next((label for label, pattern in SRAM_PINS if re.match(pattern, bare)), "other")
    if master == SLICE:
        return "slice input"
    if cell_counts.FLOP.match(master):
        if pin == "D":
            return "flop D"
        if pin in ("SCD", "SCE"):
            return "flop SCE/SCD (scan)"
        if pin in ("RESET_B", "SET_B"):
            return "flop reset"
        return "flop other"
    if cell_counts.CLOCK_GATE.match(master):
        return "clock gate enable" if pin == "GATE" else "flop SCE/SCD (scan)"
    return "other logic"


def driver_class(netlist, name, pin):
    if name == "PORT":
        return "input port"
    master = netlist.masters[name]
    if SRAM.match(master):
        return "SRAM output"
    if master == SLICE:
        return "slice output"
    if cell_counts.FLOP.match(master):
        return "flop Q"
    if cell_counts.CLOCK_GATE.match(master):
        return "clock gate"
    if cell_counts.TIE.match(master):
        return "tie"
    return "logic"


class Tracer:
    """Follows chains of added buffers forward to their loads and back to their root"""

    def __init__(self, netlist, chain):
        self.netlist = netlist
        self.chain = chain
        self.forward = {}
        self.unit_cache = {}

    def endpoints(self, net):
        """[(instance, pin)] at the far end of the buffer chains on a net"""
        if net in self.forward:
            return self.forward[net]
        self.forward[net] = []
        found = []
        for name, pin in self.netlist.loads.get(net, []):
            if name in self.chain:
                for output in self.netlist.outputs[name]:
                    found.extend(self.endpoints(output))
            else:
                found.append((name, pin))
        self.forward[net] = found
        return found

    def root(self, name):
        """Driver of the chain that holds a buffer, and the net it drives"""
        seen = set()
        while name in self.chain and name not in seen:
            seen.add(name)
            inputs = self.netlist.inputs[name]
            if not inputs or inputs[0] not in self.netlist.driver:
                return ("UNDRIVEN", ""), ""
            net = inputs[0]
            name, pin = self.netlist.driver[net]
            if name not in self.chain:
                return (name, pin), net
        return (name, ""), ""

    def unit(self, name, depth=0):
        """Unit of a load, by its name or else by the named cells it feeds"""
        if name == "PORT":
            return "port"
        label = unit_label(name)
        if label:
            return label
        if not re.match(r"_\d+_$", name) and kind_of(name) == "other" and name not in self.chain:
            return "own registers"
        if name in self.unit_cache:
            return self.unit_cache[name]
        # Synthesis kept unit names on flops only, so numbered logic takes the
        # unit that most of its loads have
        if depth > 200:
            return "unnamed"
        self.unit_cache[name] = "unnamed"
        votes = Counter(self.unit(load, depth + 1) for net in self.netlist.outputs[name]
                        for load, _ in self.netlist.loads.get(net, []))
        votes.pop("unnamed", None)
        if votes:
            self.unit_cache[name] = votes.most_common(1)[0][0]
        return self.unit_cache[name]


# ----------------------------------------------------------------------------
# Tables

def table(title, rows, columns):
    """rows: {label: Counter}, printed with a total column"""
    print(f"\n{title}")
    width = max([28] + [len(str(label)) + 1 for label in rows])
    print(f"{'':<{width}}" + "".join(f"{column:>{max(9, len(column) + 1)}}" for column in columns) + f"{'total':>9}")
    totals = Counter()
    for label, counter in rows.items():
        print(f"{label:<{width}}" + "".join(f"{counter[column]:>{max(9, len(column) + 1)}}" for column in columns)
              + f"{sum(counter.values()):>9}")
        totals.update(counter)
    print(f"{'total':<{width}}" + "".join(f"{totals[column]:>{max(9, len(column) + 1)}}" for column in columns)
          + f"{sum(totals.values()):>9}")


def listing(title, counter, limit=None):
    print(f"\n{title}")
    for label, count in counter.most_common(limit):
        print(f"  {count:>6}  {label}")


def main():
    sys.setrecursionlimit(10000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--final", required=True, help="dump of the final database, with connections")
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=DUMP, in flow order, for every saved stage")
    args = parser.parse_args()

    # Synthesized names and the final layout
    synthesized = {instance for cells in cell_counts.read_netlist(args.synth).values() for _, instance in cells}
    components, tree_drivers = cell_counts.read_def(args.def_file)
    instances, ports = read_dump(args.final)
    missing = [name for name, _, _ in components if name not in instances]
    if missing:
        sys.exit(f"{args.final}: {len(missing)} DEF components missing, such as {missing[0]}")
    if not synthesized & {name for name, _, _ in components}:
        sys.exit(f"{args.synth} shares no instance name with {args.def_file}")

    stages = []
    for entry in args.stage:
        label, _, path = entry.partition("=")
        stages.append((label, set(read_dump(path)[0])))

    # Layout-added cells
    added = {}
    for name, master, source in components:
        category = cell_counts.classify(name, master, source, tree_drivers)
        if name in synthesized or category in ("fill", "macros") or re.search(r"tap", master):
            continue
        stage = next((label for label, names in stages if name in names), "final")
        added[name] = (master, category, stage, kind_of(name))
    print(f"{len(components)} components, {len(added)} added by the layout (fill, taps, decaps and macros left out)")

    stage_labels = [label for label, _ in stages] + ["final"]
    by_class = defaultdict(Counter)
    by_kind = defaultdict(Counter)
    for name, (master, category, stage, kind) in added.items():
        by_class[category][stage] += 1
        by_kind[kind if kind != "other" else "other: " + re.sub(r"\d+$", "", name)][stage] += 1
    table("added cells by class and stage", by_class, stage_labels)
    table("added cells by kind and stage", by_kind, stage_labels)

    # Repair and hold buffers, forward to their loads and back to their roots
    netlist = Netlist(instances, ports)
    chain = {name for name, (master, category, _, _) in added.items()
             if category == "repair and hold buffers" and cell_counts.BUFFER.match(master)}
    tracer = Tracer(netlist, chain)
    ends = defaultdict(Counter)
    end_pins = defaultdict(set)
    roots = defaultdict(Counter)
    units = defaultdict(Counter)
    root_nets = defaultdict(Counter)
    for name in sorted(chain):
        kind = added[name][3]
        loads = [load for net in netlist.outputs[name] for load in tracer.endpoints(net)]
        classes = Counter(load_class(netlist, load, pin) for load, pin in loads)
        end_pins[kind].update(loads)
        ends[kind][next(iter(classes)) if len(classes) == 1 else "several" if classes else "none"] += 1
        unit_set = {tracer.unit(load) for load, _ in loads}
        units[kind][unit_set.pop() if len(unit_set) == 1 else "several units" if unit_set else "none"] += 1
        (root, pin), net = tracer.root(name)
        root_class = "undriven" if root == "UNDRIVEN" else driver_class(netlist, root, pin)
        roots[kind][root_class] += 1
        root_nets[kind][f"{net} ({root_class})"] += 1
    load_columns = ["flop D", "flop SCE/SCD (scan)", "flop reset", "clock gate enable", "SRAM address",
                    "SRAM data", "SRAM mask", "SRAM write/chip enable", "SRAM other", "slice input",
                    "output port", "other logic", "flop other", "several", "none"]
    load_columns = [column for column in load_columns if any(ends[kind][column] for kind in ends)]
    table("repair and hold buffers by kind and final load (a buffer whose loads differ counts as several)",
          ends, load_columns)
    pin_columns = [column for column in load_columns if column not in ("several", "none")]
    pins = {kind: Counter(load_class(netlist, load, pin) for load, pin in loads) for kind, loads in end_pins.items()}
    table("final load pins of the repair and hold buffers, by kind (each pin once a kind)", pins, pin_columns)
    table("repair and hold buffers by kind and root driver", roots,
          ["flop Q", "SRAM output", "slice output", "input port", "clock gate", "logic", "tie", "undriven"])
    for kind in ("rebuffer", "hold"):
        if kind in units:
            listing(f"{kind} buffers by the unit of their final loads", units[kind])
            listing(f"{kind} buffers by root net, first 15", root_nets[kind], 15)

    # Tree cells
    tree = Counter(master for name, (master, category, _, _) in added.items()
                   if category == "tree buffers and inverters")
    listing("tree buffers and inverters by master", tree)

    # Ties by their loads
    ties = defaultdict(Counter)
    for name, (master, category, _, _) in added.items():
        if category != "ties":
            continue
        for net in netlist.outputs[name]:
            for load, pin in netlist.loads.get(net, []):
                kind = load_class(netlist, load, pin)
                if kind == "flop reset":
                    kind = "flop RESET_B (flop without reset)"
                elif kind.startswith("SRAM"):
                    kind = "SRAM constant pin"
                elif kind != "slice input":
                    kind = "other"
                ties[master][kind] += 1
    table("load pins of the ties, by tie", ties,
          ["flop RESET_B (flop without reset)", "SRAM constant pin", "slice input", "other"])

    # Class table of the final DEF
    print("\nclasses of the final DEF")
    cell_counts.count_classes(argparse.Namespace(def_file=args.def_file))


if __name__ == "__main__":
    main()
