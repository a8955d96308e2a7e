#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
import tempfile
from collections import defaultdict

SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PIN_LAYERS = {"Metal2", "Metal4"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The wrappers' synchronizer first stage; no chain may end on it
FIRST_STAGE = re.compile(r"(^|\.)meta\$")

TOP_EDGES = {
    "west": (["elm_*", "scan_*", "clk_smp", "rst_smp_n"], {"Metal3"}),
    "east": (["lnk_*", "clk_lnk", "rst_lnk_n"], {"Metal3"}),
    "north": (["apb_*", "clk_apb", "rst_apb_n"], {"Metal2", "Metal4"}),
}

# Slice slots: DEF orientation, row and column
SLICE_SLOTS = {
    "u_slice0": ("N", "north", "west"),
    "u_slice1": ("FN", "north", "east"),
    "u_slice2": ("FS", "south", "west"),
    "u_slice3": ("S", "south", "east"),
}
ROTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
CHANNEL_LIMIT = 30.0
DELAY_INSTANCE = re.compile(r"g_delay\[(\d+)\]\.")

# Delay SRAMs a row, unless the layout settings give ROW_SRAMS
ROW_SRAMS = 3

# Two tracks per APB pin, alternating Metal2 and Metal4
APB_PIN_STEP = 0.96

# Cells that repair puts into a scan path: buffers and delay cells pass the
# value, inverters flip it
PASS_CELLS = re.compile(r"sg13g2_(buf_|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = set()
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    @staticmethod
    def clean(name):
        return name.replace("\\", "")

    def parse(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = int(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise SystemExit("DEF: no DIEAREA")
        self.die = [int(value) / self.units for value in die.groups()]
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            site = row.group(1)
            x, y, count, step = (int(value) for value in row.groups()[1:])
            self.rows.append((site, x / self.units, y / self.units, count * step / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_blockages(self.section(text, "BLOCKAGES"))
        self.parse_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("- "):
                yield statement[2:]

    def parse_components(self, body):
        for statement in self.statements(body):
            fields = statement.split()
            name, master = self.clean(fields[0]), fields[1]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                status, x, y, orientation = place.groups()
                location = (int(x) / self.units, int(y) / self.units)
            else:
                status, location, orientation = "UNPLACED", None, None
            self.components[name] = {"master": master, "status": status,
                                     "location": location, "orientation": orientation}

    def parse_pins(self, body):
        for statement in self.statements(body):
            name = self.clean(statement.split()[0])
            use = re.search(r"\+ USE (\w+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "location": None}
            if layer and place:
                pin["layer"] = layer.group(1)
                pin["location"] = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            self.pins[name] = pin

    def parse_blockages(self, body):
        for statement in self.statements(body):
            if not statement.startswith("PLACEMENT") or "+ SOFT" in statement:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                self.blockages.append([int(value) / self.units for value in rect.groups()])

    def parse_nets(self, body):
        for statement in self.statements(body):
            name = self.clean(statement.split()[0])
            connections = statement.split(" + ")[0]
            members = [(self.clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            self.nets[name] = members
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                self.wire_layers.add(layer)

    def core(self, sizes):
        """The rows' outline, which is the core before rows are cut at macros."""
        if not self.rows:
            raise SystemExit("DEF: no rows")
        boxes = [(x, y, x + width, y + sizes[site][1]) for site, x, y, width in self.rows]
        return [min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_lef_blocks(paths):
    """Signal pin shapes and outline (OVERLAP) shapes of every block macro."""
    blocks = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            if not re.search(r"CLASS BLOCK", body):
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                pins[pin.group(1)] = [[float(value) for value in rect] for rect in
                                      re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin.group(2))]
            overlap = []
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
            if obstruction:
                for layer in re.split(r"\bLAYER\s+", obstruction.group(1))[1:]:
                    if layer.startswith("OVERLAP"):
                        overlap += re.findall(r"(RECT|POLYGON)\s+([^;]*);", layer)
            blocks[match.group(1)] = {"pins": pins, "overlap": overlap}
    return blocks


def read_settings(path):
    """export NAME = VALUE lines of a make fragment, with its own variables expanded."""
    settings = {"DESIGN_DIR": os.path.dirname(os.path.abspath(path))}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)

    def expand(value):
        for _ in range(5):
            value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), value)
            value = re.sub(r"\$\(abspath ([^$)]*)\)", lambda m: os.path.abspath(m.group(1)), value)
        return value

    return {name: expand(value) for name, value in settings.items()}


def read_synthesis_area(path):
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                return float(fields[1])
    raise SystemExit(f"{path}: no cell total")


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, good, bad):
        if condition:
            self.passes.append(good)
        else:
            self.failures.append(bad)

    def report(self):
        for line in self.passes:
            print(f"ok    {line}")
        for line in self.failures:
            print(f"FAIL  {line}")
        print(f"{len(self.passes)} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def box_of(design, sizes, name):
    component = design.components[name]
    width, height, _ = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(check, design, sizes, synthesis_area, target, tolerance, placed_limit):
    core = design.core(sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100 * synthesis_area / core_area
    check.expect(abs(start - target) <= tolerance,
                 f"starting utilization {start:.1f}% (target {target}%)",
                 f"starting utilization {start:.1f}%, target {target}% within {tolerance}")
    placed = 0.0
    for component in design.components.values():
        if component["location"] is None:
            continue
        width, height, _ = sizes.get(component["master"], (0, 0, ""))
        placed += width * height
    check.expect(100 * placed / core_area <= placed_limit,
                 f"placed utilization {100 * placed / core_area:.1f}% (at most {placed_limit}%)",
                 f"placed utilization {100 * placed / core_area:.1f}%, over {placed_limit}%")


def check_macros(check, design, sizes, halo, orientations):
    macros = [name for name, component in design.components.items()
              if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK"]
    check.expect(len(macros) > 0, f"{len(macros)} macros", "no macro in the DEF")
    boxes = {name: box_of(design, sizes, name) for name in macros}
    for name in macros:
        component = design.components[name]
        orientation = component["orientation"]
        check.expect(orientation in orientations and component["status"] in ("FIXED", "FIRM"),
                     f"{name} {orientation}, {component['status']}",
                     f"{name} is {orientation} {component['status']}, expected one of {sorted(orientations)} and fixed")

        box = boxes[name]
        check_keepout(check, design, sizes, halo, name, box)

        # Pins on the bottom edge in R0 (N), top edge in MX (FS): the band in
        # front of them, one halo deep, must hold no other macro
        if orientation in ("N", "FN"):
            front = [box[0], box[1] - 2 * halo, box[2], box[1]]
        else:
            front = [box[0], box[3], box[2], box[3] + 2 * halo]
        facing = [other for other in macros if other != name and overlaps(boxes[other], front)]
        check.expect(not facing, f"{name} faces logic", f"{name} faces the macro {facing}")

    check_apart(check, boxes)


def check_keepout(check, design, sizes, halo, name, box):
    """A hard blockage over the halo, and no cell inside it."""
    ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
    covered = any(b[0] <= ring[0] + 0.01 and b[1] <= ring[1] + 0.01 and b[2] >= ring[2] - 0.01
                  and b[3] >= ring[3] - 0.01 for b in design.blockages)
    check.expect(covered, f"{name} has a {halo} um keep-out", f"{name} has no {halo} um keep-out blockage")
    inner = [ring[0] + 0.01, ring[1] + 0.01, ring[2] - 0.01, ring[3] - 0.01]
    intruders = [other for other, component in design.components.items()
                 if other != name and component["location"] is not None
                 and component["master"] in sizes and sizes[component["master"]][2] != "BLOCK"
                 and overlaps(box_of(design, sizes, other), inner)]
    check.expect(not intruders, f"no cell in the keep-out of {name}",
                 f"{len(intruders)} cells in the keep-out of {name}, such as {intruders[:3]}")


def check_apart(check, boxes):
    clashes = [(first, second) for first in boxes for second in boxes
               if first < second and overlaps(boxes[first], boxes[second])]
    check.expect(not clashes, f"{len(boxes)} macros apart",
                 "; ".join(f"{first} overlaps {second}" for first, second in clashes))


def edge_of(design, pin):
    x, y = pin["location"]
    left, bottom, right, top = design.die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def check_pins(check, design, edge_rules):
    signal_pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["location"] is None:
            check.failures.append(f"pin {name} is not placed")
            continue
        wanted = None
        for edge, (patterns, layers) in edge_rules.items():
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns):
                wanted = edge
                break
        edge = edge_of(design, pin)
        if wanted is None:
            check.failures.append(f"pin {name} has no edge rule")
        elif edge != wanted:
            check.failures.append(f"pin {name} on the {edge} edge, expected {wanted}")
        elif pin["layer"] not in edge_rules[wanted][1]:
            check.failures.append(f"pin {name} on {pin['layer']}, expected {' or '.join(sorted(edge_rules[wanted][1]))}")
    if not any(f.startswith("pin ") for f in check.failures):
        check.passes.append(f"{len(signal_pins)} pins on their edges and layers")


def check_clock_corner(check, design, clock, corner, reach):
    pin = design.pins.get(clock)
    if pin is None or pin["location"] is None:
        check.failures.append(f"clock pin {clock} missing")
        return
    left, bottom, right, top = design.die
    corner_x = right if "right" in corner else left
    corner_y = top if "top" in corner else bottom
    distance = math.hypot(pin["location"][0] - corner_x, pin["location"][1] - corner_y)
    check.expect(distance <= reach, f"{clock} {distance:.0f} um from the {corner} corner",
                 f"{clock} is {distance:.0f} um from the {corner} corner, more than {reach}")


class Netlist:
    """Connectivity of the DEF's nets, for tracing chains and clocks."""

    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, members in design.nets.items():
            for member in members:
                self.net_of[member] = net

    def master(self, inst):
        return self.design.components.get(inst, {"master": ""})["master"]

    def through(self, inst, pin):
        """Output net and inversion of a buffer, delay cell or inverter entered at A."""
        if pin != "A":
            return None, False
        master = self.master(inst)
        if PASS_CELLS.match(master):
            return self.net_of.get((inst, "X")), False
        if INVERTERS.match(master):
            return self.net_of.get((inst, "Y")), True
        return None, False

    def loads(self, net, inverted=False):
        """Cell inputs on a net as (instance, pin, inverted), looking through buffers and inverters."""
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN" or pin in OUTPUT_PINS:
                continue
            next_net, flips = self.through(inst, pin)
            if next_net is not None:
                found += self.loads(next_net, inverted != flips)
            else:
                found.append((inst, pin, inverted))
        return found

    def ports(self, net, inverted=False):
        """Ports on a net as (port, inverted), looking through buffers and inverters."""
        found = [(pin, inverted) for inst, pin in self.design.nets.get(net, []) if inst == "PIN"]
        for inst, pin in self.design.nets.get(net, []):
            next_net, flips = self.through(inst, pin) if inst != "PIN" else (None, False)
            if next_net is not None:
                found += self.ports(next_net, inverted != flips)
        return found

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            members = self.design.nets.get(net, [])
            ports = [pin for member_inst, pin in members if member_inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(member_inst, pin) for member_inst, pin in members
                       if member_inst != "PIN" and pin in OUTPUT_PINS]
            if not drivers:
                return None
            driver = drivers[0][0]
            net = self.net_of.get((driver, "CLK")) or self.net_of.get((driver, "A"))
        return None


def check_scan(check, design, chain_plan, offset=0):
    netlist = Netlist(design)
    flops = {name for name, component in design.components.items() if component["master"] in SCAN_FLOPS}
    plain = [name for name, component in design.components.items()
             if re.match(r"sg13g2_dfrbp", component["master"])]
    check.expect(not plain, f"{len(flops)} scan flops, no plain flop",
                 f"{len(plain)} flops without scan, such as {plain[:3]}")

    on_chain = set()
    index = offset
    for clock, count in chain_plan:
        lengths = []
        for _ in range(count):
            start = f"scan_in[{index}]"
            finish = f"scan_out[{index}]"
            net = start if start in design.nets else None
            members = []
            problem = None
            while problem is None:
                if net is None:
                    problem = f"chain {index} breaks after {len(members)} flops"
                    break
                ends = [inverted for port, inverted in netlist.ports(net) if port == finish]
                if ends:
                    if ends[0]:
                        problem = f"chain {index} reaches {finish} through an odd number of inverters"
                    break
                steps = [(inst, inverted) for inst, pin, inverted in netlist.loads(net) if pin == "SCD"]
                if len(steps) != 1:
                    problem = f"chain {index} has {len(steps)} scan inputs after {len(members)} flops"
                    break
                flop, inverted = steps[0]
                if inverted:
                    problem = f"chain {index} reaches {flop} through an odd number of inverters"
                    break
                if flop in on_chain or flop in members:
                    problem = f"chain {index} loops at {flop}"
                    break
                members.append(flop)
                net = netlist.net_of.get((flop, "Q"))
            if problem:
                check.failures.append(problem)
                index += 1
                continue
            domains = {netlist.clock_port(flop) for flop in members}
            check.expect(domains == {clock}, f"chain {index}: {len(members)} flops on {clock}",
                         f"chain {index} runs on {sorted(str(d) for d in domains)}, expected {clock}")
            check.expect(bool(members) and not FIRST_STAGE.search(members[-1]),
                         f"chain {index} ends on {members[-1] if members else 'nothing'}",
                         f"chain {index} ends on a synchronizer's first stage ({members[-1] if members else 'empty'})")
            on_chain.update(members)
            lengths.append(len(members))
            index += 1
        if lengths:
            check.expect(max(lengths) - min(lengths) <= max(2, max(lengths) // 100),
                         f"{clock} chains balanced ({min(lengths)} to {max(lengths)})",
                         f"{clock} chains unbalanced ({lengths})")
    missing = flops - on_chain
    check.expect(not missing, "every scan flop on a chain",
                 f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    # Ports below the offset belong to the slices' chains
    extra = [name for name in design.pins if re.fullmatch(r"scan_in\[(\d+)\]", name)
             and int(re.search(r"\d+", name).group()) >= index]
    check.expect(not extra, "no scan input left over", f"scan inputs without a chain: {extra}")


def check_layers(check, design, settings, top_layer):
    highest = settings.get("MAX_ROUTING_LAYER")
    check.expect(highest == top_layer, f"MAX_ROUTING_LAYER {highest}",
                 f"MAX_ROUTING_LAYER is {highest}, expected {top_layer}")
    routing_script = settings.get("FASTROUTE_TCL", "")
    limit = LAYER_ORDER.index(top_layer)
    if routing_script and os.path.exists(routing_script):
        with open(routing_script) as script:
            ranges = re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", script.read())
        check.expect(bool(ranges) and all(LAYER_ORDER.index(high) <= limit for _, high in ranges),
                     f"signal layers {ranges} in {os.path.basename(routing_script)}",
                     f"signal layers {ranges} in {routing_script} reach above {top_layer}")
    else:
        check.failures.append(f"routing layer script {routing_script!r} not found")
    high_pins = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                 and pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit]
    high_wires = [layer for layer in design.wire_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    check.expect(not high_pins and not high_wires, f"no signal pin or wire above {top_layer}",
                 f"signals above {top_layer}: pins {high_pins[:3]}, wires {high_wires}")


def placed_rect(component, size, rect):
    """A macro's shape in die coordinates, for the four upright orientations."""
    width, height = size
    x0, y0, x1, y1 = rect
    if component["orientation"] in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if component["orientation"] in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    x, y = component["location"]
    return [x + x0, y + y0, x + x1, y + y1]


def pin_sides(design, sizes, blocks, name):
    """Edges of a placed macro that its signal pins sit on, and the pin shapes."""
    component = design.components[name]
    width, height, _ = sizes[component["master"]]
    box = box_of(design, sizes, name)
    shapes = [placed_rect(component, (width, height), rect)
              for rects in blocks[component["master"]]["pins"].values() for rect in rects]
    sides = set()
    for shape in shapes:
        distances = {"west": shape[0] - box[0], "east": box[2] - shape[2],
                     "south": shape[1] - box[1], "north": box[3] - shape[3]}
        sides.add(min(distances, key=distances.get))
    return sides, shapes


def fixed(component):
    return component["status"] in ("FIXED", "FIRM")


def check_slices(check, design, sizes, blocks):
    """Slots, turns and outlines of the four slices, and the channels between each pair."""
    centre_x = (design.die[0] + design.die[2]) / 2
    centre_y = (design.die[1] + design.die[3]) / 2
    boxes = {}
    for name, (orientation, row, column) in SLICE_SLOTS.items():
        component = design.components.get(name)
        if component is None or component["location"] is None or component["master"] not in blocks:
            check.failures.append(f"{name} missing, unplaced or not a block")
            continue
        turn = component["orientation"]
        check.expect(turn == orientation and fixed(component),
                     f"{name} {ROTATION_NAMES[orientation]}, {component['status']}",
                     f"{name} is {turn} {component['status']}, expected {orientation} "
                     f"({ROTATION_NAMES[orientation]}) and fixed")
        box = box_of(design, sizes, name)
        boxes[name] = box
        slot = ("north" if (box[1] + box[3]) / 2 > centre_y else "south",
                "west" if (box[0] + box[2]) / 2 < centre_x else "east")
        check.expect(slot == (row, column), f"{name} in the {row}-{column} slot",
                     f"{name} sits {slot[0]}-{slot[1]}, expected {row}-{column}")
        if turn in ROTATION_NAMES:
            facing = "south" if row == "north" else "north"
            sides, _ = pin_sides(design, sizes, blocks, name)
            check.expect(sides == {facing}, f"{name} pins face the spine",
                         f"{name} pins on its {'/'.join(sorted(sides))} edge, expected {facing}")

    # One master with a plain rectangular outline
    masters = {design.components[name]["master"] for name in boxes}
    check.expect(len(masters) == 1, f"slices of one master {sorted(masters)}", f"slices of several masters {sorted(masters)}")
    for master in masters:
        width, height, _ = sizes[master]
        odd = [shape for kind, shape in blocks[master]["overlap"]
               if kind != "RECT" or [float(value) for value in shape.split()] != [0, 0, width, height]]
        check.expect(not odd, f"{master} is a {width} x {height} um rectangle",
                     f"{master} is not a rectangle, outline {odd[:2]}")

    channels = {}
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        if west not in boxes or east not in boxes:
            continue
        width = boxes[east][0] - boxes[west][2]
        level = abs(boxes[east][1] - boxes[west][1]) < 0.01
        check.expect(0 < width <= CHANNEL_LIMIT and level,
                     f"channel of {width:.2f} um between {west} and {east}",
                     f"channel of {width:.2f} um between {west} and {east}"
                     f"{'' if level else ', not level'}, expected at most {CHANNEL_LIMIT} um")
        channels[west] = (boxes[west][2], boxes[east][0])
    return boxes, channels


def check_spine_srams(check, design, sizes, blocks, settings, slice_boxes):
    """Delay SRAM rows and the table SRAM facing the logic band, the band whole, slice pins over the row gaps."""
    delay_master = settings.get("DELAY_SRAM")
    table_master = settings.get("TABLE_SRAM")
    delay = {}
    tables = []
    for name, component in design.components.items():
        if component["master"] == delay_master:
            match = DELAY_INSTANCE.match(name)
            delay[int(match.group(1)) if match else name] = name
        elif component["master"] == table_master:
            tables.append(name)
    row_srams = int(settings.get("ROW_SRAMS", ROW_SRAMS))
    elements = set(range(2 * row_srams))
    check.expect(set(delay) == elements, f"{len(elements)} delay SRAMs ({delay_master})",
                 f"delay SRAMs {sorted(delay.values())}, expected elements 0 to {len(elements) - 1}")
    check.expect(len(tables) == 1, f"table SRAM {tables[0] if tables else ''}",
                 f"{len(tables)} table SRAMs ({table_master}), expected 1")
    if any(design.components[name]["location"] is None for name in list(delay.values()) + tables):
        check.failures.append("spine SRAMs not placed")
        return None

    rows = {"north": [delay[index] for index in range(row_srams) if index in delay],
            "south": [delay[index] for index in range(row_srams, 2 * row_srams) if index in delay]}
    row_boxes = {}
    for row, names in rows.items():
        orientation = "N" if row == "north" else "FS"
        for name in names:
            component = design.components[name]
            check.expect(component["orientation"] == orientation and fixed(component),
                         f"{name} {ROTATION_NAMES[orientation]} in the {row} row",
                         f"{name} is {component['orientation']} {component['status']}, expected {orientation} "
                         f"({ROTATION_NAMES[orientation]}) and fixed in the {row} row")
        row_boxes[row] = [box_of(design, sizes, name) for name in names]
        xs = [box[0] for box in row_boxes[row]]
        ys = [box[1] for box in row_boxes[row]]
        check.expect(xs == sorted(xs) and max(ys) - min(ys) < 0.01, f"{row} row level, in element order west to east",
                     f"{row} row out of order or not level: {[(n, x, y) for n, x, y in zip(names, xs, ys)]}")

    # Logic band between the rows, slices outside them
    band = (max(box[3] for box in row_boxes["south"]), min(box[1] for box in row_boxes["north"]))
    check.expect(band[1] > band[0], f"logic band {band[0]:.2f} to {band[1]:.2f} um",
                 f"no logic band: south row top {band[0]:.2f} um, north row bottom {band[1]:.2f} um")

    # The table SRAM stands in the north row, so that no macro splits the band
    table = box_of(design, sizes, tables[0])
    north_top = max(box[3] for box in row_boxes["north"])
    check.expect(band[1] <= table[1] and table[3] <= north_top + 0.01 and
                 design.components[tables[0]]["orientation"] == "N" and fixed(design.components[tables[0]]),
                 f"{tables[0]} in the north row",
                 f"{tables[0]} at {table[1]:.2f} to {table[3]:.2f} um, {design.components[tables[0]]['orientation']}, "
                 f"expected N and fixed in the north row ({band[1]:.2f} to {north_top:.2f} um)")

    # Every spine SRAM's pins face the band, with no macro in front of them
    # nearer than the band
    macro_boxes = dict(slice_boxes)
    macro_boxes.update({name: box for row in rows for name, box in zip(rows[row], row_boxes[row])})
    macro_boxes[tables[0]] = table
    for name in rows["north"] + rows["south"] + tables:
        facing = "south" if name in rows["north"] or name in tables else "north"
        if design.components[name]["orientation"] not in ROTATION_NAMES:
            continue
        sides, _ = pin_sides(design, sizes, blocks, name)
        box = macro_boxes[name]
        front = [box[0], band[0], box[2], box[1]] if facing == "south" else [box[0], box[3], box[2], band[1]]
        blocking = [other for other, other_box in macro_boxes.items()
                    if other != name and front[1] < front[3] and overlaps(other_box, front)]
        check.expect(sides == {facing} and not blocking, f"{name} pins face the logic band",
                     f"{name} pins on its {'/'.join(sorted(sides))} edge, expected {facing} towards the logic band"
                     if sides != {facing} else f"{name} faces {blocking} instead of the logic band")
    in_band = [name for name, box in macro_boxes.items() if box[1] < band[1] - 0.01 and box[3] > band[0] + 0.01]
    check.expect(not in_band, "logic band whole, no macro in it", f"{in_band} in the logic band, which they split")

    for name, box in slice_boxes.items():
        row = SLICE_SLOTS[name][1]
        clear = box[1] >= north_top if row == "north" else box[3] <= band[0]
        check.expect(clear, f"{name} beyond the {row} SRAM row", f"{name} overlaps the spine")

        # Every slice pin over the gap in the SRAM row that it faces
        if design.components[name]["orientation"] not in ROTATION_NAMES:
            continue
        _, shapes = pin_sides(design, sizes, blocks, name)
        low, high = min(shape[0] for shape in shapes), max(shape[2] for shape in shapes)
        row_macros = list(zip(rows[row], row_boxes[row])) + ([(tables[0], table)] if row == "north" else [])
        covered = [sram for sram, sram_box in row_macros
                   if any(shape[0] < sram_box[2] and sram_box[0] < shape[2] for shape in shapes)]
        check.expect(not covered, f"{name} pins {low:.2f} to {high:.2f} um, over the row gap",
                     f"{name} pins ({low:.2f} to {high:.2f} um) over {covered}")
    return [box for boxes in row_boxes.values() for box in boxes] + [table]


def check_apb_mouth(check, design, channel):
    patterns = TOP_EDGES["north"][0]
    xs = sorted(pin["location"][0] for name, pin in design.pins.items() if pin["location"] is not None
                and any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns))
    if not xs or channel is None:
        check.failures.append("no APB pins or no north channel")
        return
    middle = (xs[0] + xs[-1]) / 2
    check.expect(channel[0] <= middle <= channel[1],
                 f"{len(xs)} APB pins centred at {middle:.2f} um, in the north channel mouth",
                 f"APB pins centred at {middle:.2f} um, off the north channel mouth ({channel[0]:.2f} to {channel[1]:.2f} um)")
    span = xs[-1] - xs[0]
    check.expect(span <= (len(xs) - 1) * APB_PIN_STEP + 0.01, f"APB pins in one row of {span:.2f} um",
                 f"APB pins spread over {span:.2f} um, more than {len(xs)} pins at {APB_PIN_STEP} um")


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def read_synthesis_cells(path, sizes):
    """Standard cell area of a synthesis cell report, by LEF size; block macros left out."""
    area = 0.0
    unknown = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or fields[2] == "cells":
                continue
            try:
                float(fields[1])
            except ValueError:
                continue
            if fields[2] not in sizes:
                unknown.append(fields[2])
            elif sizes[fields[2]][2] != "BLOCK":
                area += int(fields[0]) * sizes[fields[2]][0] * sizes[fields[2]][1]
    if unknown or area == 0:
        raise SystemExit(f"{path}: no standard cells, or cells without a LEF size: {unknown[:5]}")
    return area


def read_generator_target(path):
    """The spine utilization that the floorplan generator aimed at, from the head of its geometry file."""
    with open(path) as geometry:
        match = re.search(r"at ([\d.]+)% of the spine's free area", geometry.readline())
    if not match:
        raise SystemExit(f"{path}: no spine utilization in its first line")
    return float(match.group(1))


def check_spine_utilization(check, design, sizes, slice_boxes, srams, halo, synthesized, target, tolerance, limit):
    """Standard cells over the spine between the slice rows, less every spine SRAM and its keep-out."""
    north = [box for name, box in slice_boxes.items() if SLICE_SLOTS[name][1] == "north"]
    south = [box for name, box in slice_boxes.items() if SLICE_SLOTS[name][1] == "south"]
    spine = [min(box[0] for box in slice_boxes.values()), max(box[3] for box in south),
             max(box[2] for box in slice_boxes.values()), min(box[1] for box in north)]
    blocked = [[max(box[0] - halo, spine[0]), max(box[1] - halo, spine[1]),
                min(box[2] + halo, spine[2]), min(box[3] + halo, spine[3])] for box in srams]
    free = (spine[2] - spine[0]) * (spine[3] - spine[1]) - union_area([box for box in blocked
                                                                       if box[0] < box[2] and box[1] < box[3]])
    start = 100 * synthesized / free
    check.expect(abs(start - target) <= tolerance,
                 f"spine utilization {start:.1f}% at synthesis ({synthesized:.0f} of {free:.0f} um2 free, target {target:.1f}%)",
                 f"spine utilization {start:.1f}% at synthesis ({synthesized:.0f} of {free:.0f} um2 free), "
                 f"target {target:.1f}% within {tolerance}")

    placed = 0.0
    outside = 0
    for component in design.components.values():
        if component["location"] is None or component["master"] not in sizes:
            continue
        width, height, kind = sizes[component["master"]]
        if kind == "BLOCK":
            continue
        x, y = component["location"]
        if spine[0] <= x + width / 2 <= spine[2] and spine[1] <= y + height / 2 <= spine[3]:
            placed += width * height
        else:
            outside += 1
    check.expect(100 * placed / free <= limit,
                 f"spine utilization {100 * placed / free:.1f}% placed (at most {limit}%), {outside} cells outside the spine",
                 f"spine utilization {100 * placed / free:.1f}% placed, over {limit}%")


def check_slice_chains(check, design, count):
    """Chains 0 to count-1 run from their ports through their slice's scan pins."""
    netlist = Netlist(design)
    per_slice = count // len(SLICE_SLOTS)
    for index in range(count):
        block = f"u_slice{index // per_slice}"
        entry = f"scan_in[{index % per_slice}]"
        exit_pin = f"scan_out[{index % per_slice}]"
        loads = netlist.loads(netlist.net_of.get(("PIN", f"scan_in[{index}]")))
        ends = netlist.ports(netlist.net_of.get((block, exit_pin)))
        check.expect(loads == [(block, entry, False)] and ends == [(f"scan_out[{index}]", False)],
                     f"chain {index} through {block} {entry} and {exit_pin}",
                     f"chain {index} enters {loads} and leaves to {ends}, "
                     f"expected {block} {entry} and {exit_pin}, not inverted")


def scan_plan(text):
    words = text.split()
    if len(words) % 2:
        raise SystemExit(f"SCAN_CHAINS {text!r} is not clock and count pairs")
    return [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]


def run_checks(args):
    design = Def(args.def_file)
    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    check = Checker()
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    plan = scan_plan(settings["SCAN_CHAINS"])
    offset = int(settings.get("SCAN_PORT_OFFSET", "0"))

    if args.level == "slice":
        check_utilization(check, design, sizes, read_synthesis_area(args.cells), args.utilization,
                          args.tolerance, args.placed_limit)
        check_macros(check, design, sizes, halo, set(args.orientations.split(",")))
        edge = {"bottom": "south", "top": "north", "left": "west", "right": "east"}[settings["SLICE_PIN_EDGE"]]
        check_pins(check, design, {edge: (["*"], PIN_LAYERS)})
        check_clock_corner(check, design, "clk_bm", settings["SLICE_CLOCK_CORNER"], args.clock_reach)
        check_scan(check, design, plan, offset)
    else:
        check_top(check, design, settings, sizes, halo, args)
        check_scan(check, design, plan, offset)
        check_slice_chains(check, design, offset)

    check_layers(check, design, settings, args.top_layer)
    return check.report()


def check_top(check, design, settings, sizes, halo, args):
    blocks = read_lef_blocks(args.lef)
    check_pins(check, design, TOP_EDGES)
    slice_boxes, channels = check_slices(check, design, sizes, blocks)
    check_apb_mouth(check, design, channels.get("u_slice0"))
    srams = check_spine_srams(check, design, sizes, blocks, settings, slice_boxes)

    # Keep-outs round every macro
    macros = [name for name, component in design.components.items()
              if sizes.get(component["master"], (0, 0, ""))[2] == "BLOCK" and component["location"] is not None]
    boxes = {name: box_of(design, sizes, name) for name in macros}
    for name in macros:
        check_keepout(check, design, sizes, halo, name, boxes[name])
    check_apart(check, boxes)

    if srams is None or len(slice_boxes) != len(SLICE_SLOTS):
        check.failures.append("spine utilization not measured, as the slices or SRAMs are missing")
        return
    target = args.utilization if args.geometry is None else read_generator_target(args.geometry)
    check_spine_utilization(check, design, sizes, slice_boxes, srams, halo, read_synthesis_cells(args.cells, sizes),
                            target, args.tolerance, args.placed_limit)


# Self-test: a small slice with every fault that the checks look for

GOOD_DEF = """VERSION 5.8 ;
DESIGN selftest ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 395 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 190440 FS DO 395 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - ram CELL_RAM + FIXED ( 20000 120000 ) N ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 60000 20000 ) N ;
    - sync.meta$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100000 20000 ) N ;
    - last sg13g2_sdfrbpq_1 + PLACED ( 140000 20000 ) N ;
    - out_buffer sg13g2_buf_2 + PLACED ( 150000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_bm + NET clk_bm + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 1000 ) + PLACED ( 190000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -130 0 ) ( 130 1000 ) + PLACED ( 180000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 1000 ) + PLACED ( 170000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 15000 115000 ) ( 125000 145000 ) ;
END BLOCKAGES
NETS 6 ;
    - clk_bm ( PIN clk_bm ) ( first CLK ) ( second CLK ) ( sync.meta$_DFF_PN0_ CLK ) ( last CLK ) ( ram A_CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - q1 ( first Q ) ( second SCD ) + USE SIGNAL ;
    - q2 ( second Q ) ( sync.meta$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - q3 ( sync.meta$_DFF_PN0_ Q ) ( last SCD ) + USE SIGNAL ;
    - q4 ( last Q ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
"""

SELFTEST_LEF = """SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO CELL_RAM
  CLASS BLOCK ;
  SIZE 100 BY 20 ;
END CELL_RAM
MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 10 BY 3.78 ;
END sg13g2_sdfrbpq_1
MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2 BY 3.78 ;
END sg13g2_buf_2
"""

SELFTEST_CONFIG = """export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(DESIGN_DIR)/layers.tcl
export MACRO_PLACE_HALO = 5 5
export SCAN_CHAINS = clk_bm 1
export SLICE_PIN_EDGE = bottom
export SLICE_CLOCK_CORNER = bottom_right
"""

# Each fault and the failure that must name it
FAULTS = [
    ("pin on the wrong edge", lambda text: text.replace("PLACED ( 180000 0 ) N", "PLACED ( 0 100000 ) E"),
     "scan_in[0] on the west edge"),
    ("macro turned", lambda text: text.replace("FIXED ( 20000 120000 ) N", "FIXED ( 20000 120000 ) FS"),
     "ram is FS"),
    ("cell in the keep-out", lambda text: text.replace("PLACED ( 60000 20000 ) N", "PLACED ( 60000 112000 ) N"),
     "cells in the keep-out of ram"),
    ("keep-out missing", lambda text: text.replace("- PLACEMENT RECT", "- PLACEMENT + SOFT RECT"),
     "no 5.0 um keep-out"),
    ("broken chain", lambda text: text.replace("( second SCD )", ""), "chain 0 has 0 scan inputs"),
    ("chain ends on a first stage", lambda text: text.replace(
        "( sync.meta$_DFF_PN0_ SCD )", "( last SCD )").replace(
        "( sync.meta$_DFF_PN0_ Q ) ( last SCD )", "( sync.meta$_DFF_PN0_ Q ) ( out_buffer A )").replace(
        "( last Q ) ( out_buffer A )", "( last Q ) ( sync.meta$_DFF_PN0_ SCD )"), "first stage"),
    ("signal wire above Metal5", lambda text: text.replace(
        "- q1 ( first Q ) ( second SCD ) + USE SIGNAL", "- q1 ( first Q ) ( second SCD ) + USE SIGNAL + ROUTED TopMetal1 ( 0 0 ) ( 10 0 )"),
     "signals above Metal5"),
    ("clock pin far from its corner", lambda text: text.replace("PLACED ( 190000 0 ) N", "PLACED ( 10000 0 ) N"),
     "clk_bm is 190 um"),
]


# Self-test of the top: a small cross with four slices, two SRAM rows and a
# table SRAM, built from a table so that each fault can edit it

TOP_LEF = SELFTEST_LEF + """MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
END sg13g2_inv_1
MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 8.16 BY 3.78 ;
END sg13g2_slgcp_1
MACRO TOP_SLICE
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
""" + "".join(f"""  PIN {name}
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT {x} 0 {x + 0.26} 1 ;
    END
  END {name}
""" for name, x in (("scan_in[0]", 60), ("scan_in[1]", 65), ("scan_out[0]", 70), ("scan_out[1]", 75),
                    ("clk_bm", 80))) + """  PIN VDD
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 0 10 100 12 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 80 ;
  END
END TOP_SLICE
""" + "".join(f"""MACRO {name}
  CLASS BLOCK ;
  SIZE {width} BY {height} ;
  PIN A_ADDR[0]
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 5 0 5.26 0.26 ;
    END
  END A_ADDR[0]
  PIN A_DOUT[0]
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 12 0 12.26 0.26 ;
    END
  END A_DOUT[0]
END {name}
""" for name, width, height in (("TOP_DELAY", 20, 10), ("TOP_TABLE", 30, 8)))

TOP_CONFIG = """DELAY_SRAM = TOP_DELAY
TABLE_SRAM = TOP_TABLE
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(DESIGN_DIR)/layers.tcl
export MACRO_PLACE_HALO = 2 2
export SCAN_CHAINS = clk_smp 2 clk_lnk 1 clk_apb 1
export SCAN_PORT_OFFSET = 8
"""

# 146 flops of 37.8 um2 fill 45.0% of the spine's 12,276 um2
TOP_CELLS = 146
TOP_TARGET = 45.0


def top_case():
    components = {
        "u_slice0": ["TOP_SLICE", 10, 160, "N"],
        "u_slice1": ["TOP_SLICE", 120, 160, "FN"],
        "u_slice2": ["TOP_SLICE", 10, 10, "FS"],
        "u_slice3": ["TOP_SLICE", 120, 10, "S"],
        "u_track.u_ram": ["TOP_TABLE", 165, 147, "N"],
    }
    for index, (north, south) in enumerate(((10, 10), (35, 35), (200, 175))):
        components[f"g_delay[{index}].u_ram"] = ["TOP_DELAY", north, 145, "N"]
        components[f"g_delay[{index + 3}].u_ram"] = ["TOP_DELAY", south, 95, "FS"]
    cells = [("smp_a", "sg13g2_sdfrbpq_1"), ("smp_b", "sg13g2_sdfrbpq_1"), ("smp_c", "sg13g2_sdfrbpq_1"),
             ("sync.meta$_DFF_PN0_", "sg13g2_sdfrbpq_1"), ("smp_d", "sg13g2_sdfrbpq_1"),
             ("lnk_a", "sg13g2_sdfrbpq_1"), ("lnk_b", "sg13g2_sdfrbpq_1"), ("apb_a", "sg13g2_sdfrbpq_1"),
             ("inv_a", "sg13g2_inv_1"), ("inv_b", "sg13g2_inv_1"), ("in_buffer", "sg13g2_buf_2"),
             ("out_buffer", "sg13g2_buf_2"), ("gate", "sg13g2_slgcp_1")]
    for index, (name, master) in enumerate(cells):
        components[name] = [master, 60 + 10 * (index % 5), 110 + 3.78 * (index // 5), "N"]

    west = ["elm_data[0]", "elm_valid", "clk_smp", "rst_smp_n", "scan_mode", "scan_en", "scan_rst_n"] + \
        [f"scan_in[{index}]" for index in range(12)] + [f"scan_out[{index}]" for index in range(12)]
    pins = {name: ["Metal3", 0, 110 + 0.84 * index] for index, name in enumerate(west)}
    pins.update({name: ["Metal3", 230, 120 + 0.84 * index]
                 for index, name in enumerate(["lnk_data[0]", "lnk_valid", "clk_lnk", "rst_lnk_n"])})
    pins.update({name: [("Metal2", "Metal4")[index % 2], 113.56 + APB_PIN_STEP * index, 260]
                 for index, name in enumerate(["apb_psel", "apb_penable", "clk_apb", "rst_apb_n"])})

    nets = {
        "clk_smp": [("PIN", "clk_smp"), ("smp_a", "CLK"), ("smp_b", "CLK"), ("sync.meta$_DFF_PN0_", "CLK"),
                    ("smp_d", "CLK"), ("gate", "CLK")],
        "gated": [("gate", "GCLK"), ("smp_c", "CLK")],
        "clk_lnk": [("PIN", "clk_lnk"), ("lnk_a", "CLK"), ("lnk_b", "CLK")],
        "clk_apb": [("PIN", "clk_apb"), ("apb_a", "CLK")],
        "scan_in[8]": [("PIN", "scan_in[8]"), ("smp_a", "SCD")],
        "a_q": [("smp_a", "Q"), ("inv_a", "A")],
        "a_n": [("inv_a", "Y"), ("inv_b", "A")],
        "a_p": [("inv_b", "Y"), ("smp_b", "SCD")],
        "scan_out[8]": [("smp_b", "Q"), ("PIN", "scan_out[8]")],
        "scan_in[9]": [("PIN", "scan_in[9]"), ("smp_c", "SCD")],
        "c_q": [("smp_c", "Q"), ("sync.meta$_DFF_PN0_", "SCD")],
        "meta_q": [("sync.meta$_DFF_PN0_", "Q"), ("smp_d", "SCD")],
        "d_q": [("smp_d", "Q"), ("out_buffer", "A")],
        "scan_out[9]": [("out_buffer", "X"), ("PIN", "scan_out[9]")],
        "scan_in[10]": [("PIN", "scan_in[10]"), ("lnk_a", "SCD")],
        "lnk_q": [("lnk_a", "Q"), ("lnk_b", "SCD")],
        "scan_out[10]": [("lnk_b", "Q"), ("PIN", "scan_out[10]")],
        "scan_in[11]": [("PIN", "scan_in[11]"), ("apb_a", "SCD")],
        "scan_out[11]": [("apb_a", "Q"), ("PIN", "scan_out[11]")],
    }
    for index in range(8):
        block = f"u_slice{index // 2}"
        nets[f"scan_in[{index}]"] = [("PIN", f"scan_in[{index}]"), (block, f"scan_in[{index % 2}]")]
        nets[f"scan_out[{index}]"] = [(block, f"scan_out[{index % 2}]"), ("PIN", f"scan_out[{index}]")]
    nets["scan_in[0]"] = [("PIN", "scan_in[0]"), ("in_buffer", "A")]
    nets["slice_in"] = [("in_buffer", "X"), ("u_slice0", "scan_in[0]")]
    return {"components": components, "pins": pins, "nets": nets, "bare": set(), "routes": {},
            "lef": TOP_LEF, "config": TOP_CONFIG, "cells": TOP_CELLS}


def top_def(case):
    def dbu(value):
        return round(value * 1000)

    sizes = {"TOP_SLICE": (100, 80), "TOP_DELAY": (20, 10), "TOP_TABLE": (30, 8)}
    lines = ["VERSION 5.8 ;", "DESIGN tutsan_dbf ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 230000 260000 ) ;", "ROW ROW_0 CoreSite 10080 109620 N DO 437 BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(case['components'])} ;"]
    rings = []
    for name, (master, x, y, orientation) in case["components"].items():
        status = "FIXED" if master in sizes else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation} ;")
        if master in sizes and name not in case["bare"]:
            width, height = sizes[master]
            rings.append((x - 2, y - 2, x + width + 2, y + height + 2))
    lines += ["END COMPONENTS", f"PINS {len(case['pins'])} ;"]
    for name, (layer, x, y) in case["pins"].items():
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + LAYER {layer} ( -130 0 ) ( 130 1000 )"
                     f" + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END PINS", f"BLOCKAGES {len(rings)} ;"]
    lines += [f"    - PLACEMENT RECT ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} ) ;" for x0, y0, x1, y1 in rings]
    lines += ["END BLOCKAGES", f"NETS {len(case['nets'])} ;"]
    for name, members in case["nets"].items():
        route = case["routes"].get(name, "")
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in members) + f" + USE SIGNAL{route} ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def rewire(case, net, old, new):
    members = case["nets"][net]
    members[members.index(old)] = new


def chain_ends_on_first_stage(case):
    case["nets"]["c_q"] = [("smp_c", "Q"), ("smp_d", "SCD")]
    case["nets"]["d_q"] = [("smp_d", "Q"), ("sync.meta$_DFF_PN0_", "SCD")]
    case["nets"]["meta_q"] = [("sync.meta$_DFF_PN0_", "Q"), ("out_buffer", "A")]


def single_inverter(case):
    del case["nets"]["a_p"]
    case["nets"]["a_n"] = [("inv_a", "Y"), ("smp_b", "SCD")]
    del case["components"]["inv_b"]


def slice_chains_swapped(case):
    rewire(case, "scan_in[2]", ("u_slice1", "scan_in[0]"), ("u_slice1", "scan_in[1]"))
    rewire(case, "scan_in[3]", ("u_slice1", "scan_in[1]"), ("u_slice1", "scan_in[0]"))


def slices_swapped(case):
    components = case["components"]
    components["u_slice0"][2], components["u_slice2"][2] = components["u_slice2"][2], components["u_slice0"][2]


def apb_pins_moved(case):
    for name in ("apb_psel", "apb_penable", "clk_apb", "rst_apb_n"):
        case["pins"][name][1] += 60


def set_item(table, key, index, value):
    table[key][index] = value


def table_in_band(case):
    case["components"]["u_track.u_ram"][1:3] = [120, 121]


def table_in_south_row(case):
    case["components"]["u_track.u_ram"][1:4] = [140, 97, "FS"]


def chain_crosses_domains(case):
    rewire(case, "clk_lnk", ("lnk_b", "CLK"), ("smp_b", "CLK"))
    rewire(case, "clk_smp", ("smp_b", "CLK"), ("lnk_b", "CLK"))


OVERLAP_OUTLINE = """  OBS
    LAYER OVERLAP ;
      POLYGON 0 0 100 0 100 40 50 40 50 80 0 80 ;
"""

# Each top fault and the failure that must name it
TOP_FAULTS = [
    ("slice turned", lambda case: set_item(case["components"], "u_slice1", 3, "N"), "u_slice1 is N"),
    ("slices in each other's slots", slices_swapped, "u_slice0 sits south-west"),
    ("pin on the wrong edge", lambda case: case["pins"].update({"lnk_data[0]": ["Metal3", 0, 140]}),
     "pin lnk_data[0] on the west edge"),
    ("pin on the wrong layer", lambda case: set_item(case["pins"], "clk_lnk", 0, "Metal4"), "pin clk_lnk on Metal4"),
    ("APB pins away from the channel", apb_pins_moved, "off the north channel mouth"),
    ("channel of 40 um", lambda case: set_item(case["components"], "u_slice1", 1, 150),
     "channel of 40.00 um between u_slice0 and u_slice1"),
    ("slice not a rectangle", lambda case: case.update(lef=case["lef"].replace("  OBS\n", OVERLAP_OUTLINE, 1)),
     "TOP_SLICE is not a rectangle"),
    ("delay SRAM turned", lambda case: set_item(case["components"], "g_delay[1].u_ram", 3, "FS"),
     "g_delay[1].u_ram pins on its north edge"),
    ("table SRAM in the band", table_in_band, "['u_track.u_ram'] in the logic band, which they split"),
    ("table SRAM in the south row", table_in_south_row,
     "u_track.u_ram at 97.00 to 105.00 um, FS, expected N and fixed in the north row"),
    ("table SRAM facing away", lambda case: set_item(case["components"], "u_track.u_ram", 3, "FS"),
     "u_track.u_ram pins on its north edge"),
    ("slice pin over an SRAM", lambda case: set_item(case["components"], "g_delay[1].u_ram", 1, 60),
     "u_slice0 pins (70.00 to 90.26 um) over ['g_delay[1].u_ram']"),
    ("keep-out missing", lambda case: case["bare"].add("u_slice2"), "u_slice2 has no 2.0 um keep-out"),
    ("spine too full", lambda case: case.update(cells=180), "target 45.0% within"),
    ("chain crossing domains", chain_crosses_domains, "chain 10 runs on"),
    ("chain ends on a first stage", chain_ends_on_first_stage, "chain 9 ends on a synchronizer's first stage"),
    ("single inverter in a chain", single_inverter, "chain 8 reaches smp_b through an odd number of inverters"),
    ("slice chains swapped", slice_chains_swapped, "chain 2 enters [('u_slice1', 'scan_in[1]', False)]"),
    ("signal layer above Metal5 in the settings",
     lambda case: case.update(config=case["config"].replace("= Metal5", "= TopMetal1")),
     "MAX_ROUTING_LAYER is TopMetal1"),
    ("signal wire above Metal5", lambda case: case["routes"].update({"lnk_q": " + ROUTED TopMetal1 ( 0 0 ) ( 10 0 )"}),
     "signals above Metal5"),
]


def run_quietly(arguments, output_path):
    saved = sys.stdout
    try:
        with open(output_path, "w") as sys.stdout:
            try:
                status = run_checks(parse_arguments(arguments))
            except SystemExit as error:
                print(f"FAIL  {error}")
                status = 1
    finally:
        sys.stdout = saved
    with open(output_path) as output:
        return status, output.read()


def judge(title, status, output, message):
    if message is None:
        caught = status == 0
        print(f"ok    {title} passes" if caught else f"FAIL  {title} fails:\n{output}")
    else:
        caught = status != 0 and message in output
        print(f"ok    {title} is caught" if caught else f"FAIL  {title} is not caught ({message!r} missing):\n{output}")
    return caught


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def selftest_slice(folder):
    lef = write(os.path.join(folder, "cells.lef"), SELFTEST_LEF)
    config = write(os.path.join(folder, "config.mk"), SELFTEST_CONFIG)
    cells = write(os.path.join(folder, "cells.txt"), f"       6   {0.53 * 189.6 * 186.66:.3f} cells\n")
    results = []
    for title, fault, message in [("the good slice", lambda text: text, None)] + FAULTS:
        def_path = write(os.path.join(folder, "slice.def"), fault(GOOD_DEF))
        arguments = ["slice", "--def", def_path, "--config", config, "--lef", lef, "--cells", cells,
                     "--orientations", "N", "--clock-reach", "20"]
        results.append(judge(title, *run_quietly(arguments, os.path.join(folder, "out.txt")), message))
    return results


def selftest_top(folder):
    geometry = write(os.path.join(folder, "geometry.tcl"),
                     f"# cell area 5519 um2 at {TOP_TARGET}% of the spine's free area\n")
    results = []
    for title, fault, message in [("the good top", lambda case: None, None)] + TOP_FAULTS:
        case = top_case()
        fault(case)
        area = case["cells"] * 37.8
        report = (f"    {case['cells'] + 17}  {area + 9000:.3f} cells\n      4  8000.000   TOP_SLICE\n"
                  f"      6  600.000   TOP_DELAY\n      1  200.000   TOP_TABLE\n"
                  f"    {case['cells']}  {area:.3f}   sg13g2_sdfrbpq_1\n")
        arguments = ["top", "--def", write(os.path.join(folder, "top.def"), top_def(case)),
                     "--config", write(os.path.join(folder, "top.mk"), case["config"]),
                     "--lef", write(os.path.join(folder, "top.lef"), case["lef"]),
                     "--cells", write(os.path.join(folder, "top_cells.txt"), report),
                     "--geometry", geometry, "--tolerance", "2"]
        results.append(judge(f"top: {title}", *run_quietly(arguments, os.path.join(folder, "out.txt")), message))
    return results


def selftest():
    with tempfile.TemporaryDirectory() as folder:
        write(os.path.join(folder, "layers.tcl"), "set_routing_layers -signal Metal2-Metal5\n")
        results = selftest_slice(folder) + selftest_top(folder)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top", "selftest"])
    parser.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--config", help="layout settings (config.mk)")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--cells", help="cell report of synthesis, for the starting utilization")
    parser.add_argument("--utilization", type=float, default=53.0, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed miss of the starting utilization")
    parser.add_argument("--placed-limit", type=float, default=70.0, help="largest placed utilization, percent")
    parser.add_argument("--orientations", default="N", help="allowed macro orientations in DEF words")
    parser.add_argument("--clock-reach", type=float, default=60.0, help="clock pin distance from its corner, um")
    parser.add_argument("--geometry", help="geometry file that the top's floorplan generator wrote, for its utilization")
    parser.add_argument("--top-layer", default="Metal5", help="highest signal layer")
    args = parser.parse_args(argv)
    if args.level != "selftest" and not (args.def_file and args.config and args.lef and args.cells):
        parser.error("--def, --config, --lef and --cells are needed")
    return args


def main():
    args = parse_arguments(sys.argv[1:])
    if args.level == "selftest":
        return selftest()
    return run_checks(args)


if __name__ == "__main__":
    sys.exit(main())
