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
    "west": ["elm_*", "scan_*", "clk_smp", "rst_smp_n"],
    "east": ["lnk_*", "clk_lnk", "rst_lnk_n"],
    "north": ["apb_*", "clk_apb", "rst_apb_n"],
}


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

        # Keep-out: a hard blockage over the halo, and no cell inside it
        box = boxes[name]
        ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        covered = any(b[0] <= ring[0] + 0.01 and b[1] <= ring[1] + 0.01 and b[2] >= ring[2] - 0.01
                      and b[3] >= ring[3] - 0.01 for b in design.blockages)
        check.expect(covered, f"{name} has a {halo} um keep-out", f"{name} has no {halo} um keep-out blockage")
        intruders = [other for other, component in design.components.items()
                     if other != name and component["location"] is not None
                     and component["master"] in sizes and sizes[component["master"]][2] != "BLOCK"
                     and overlaps(box_of(design, sizes, other), [ring[0] + 0.01, ring[1] + 0.01, ring[2] - 0.01, ring[3] - 0.01])]
        check.expect(not intruders, f"no cell in the keep-out of {name}",
                     f"{len(intruders)} cells in the keep-out of {name}, such as {intruders[:3]}")

        # Pins on the bottom edge in R0 (N), top edge in MX (FS): the band in
        # front of them, one halo deep, must hold no other macro
        if orientation in ("N", "FN"):
            front = [box[0], box[1] - 2 * halo, box[2], box[1]]
        else:
            front = [box[0], box[3], box[2], box[3] + 2 * halo]
        facing = [other for other in macros if other != name and overlaps(boxes[other], front)]
        check.expect(not facing, f"{name} faces logic", f"{name} faces the macro {facing}")

    for first in macros:
        for second in macros:
            if first < second:
                check.expect(not overlaps(boxes[first], boxes[second]), f"{first} and {second} apart",
                             f"{first} overlaps {second}")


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
        for edge, patterns in edge_rules.items():
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns):
                wanted = edge
                break
        edge = edge_of(design, pin)
        if wanted is None:
            check.failures.append(f"pin {name} has no edge rule")
        elif edge != wanted:
            check.failures.append(f"pin {name} on the {edge} edge, expected {wanted}")
        elif pin["layer"] not in PIN_LAYERS:
            check.failures.append(f"pin {name} on {pin['layer']}, expected Metal2 or Metal4")
    if not any(f.startswith("pin ") for f in check.failures):
        check.passes.append(f"{len(signal_pins)} pins on their edges, on Metal2 and Metal4")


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

    def loads(self, net):
        """Cell inputs on a net, looking through buffers."""
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN" or pin in OUTPUT_PINS:
                continue
            if self.master(inst).startswith("sg13g2_buf_") and pin == "A":
                found += self.loads(self.net_of.get((inst, "X")))
            else:
                found.append((inst, pin))
        return found

    def ports(self, net):
        """Output ports on a net, looking through buffers."""
        found = [pin for inst, pin in self.design.nets.get(net, []) if inst == "PIN"]
        for inst, pin in self.design.nets.get(net, []):
            if inst != "PIN" and pin == "A" and self.master(inst).startswith("sg13g2_buf_"):
                found += self.ports(self.net_of.get((inst, "X")))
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
                if finish in netlist.ports(net):
                    break
                steps = [(inst, pin) for inst, pin in netlist.loads(net) if pin == "SCD"]
                if len(steps) != 1:
                    problem = f"chain {index} has {len(steps)} scan inputs after {len(members)} flops"
                    break
                flop = steps[0][0]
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
    extra = [name for name in design.pins if re.fullmatch(r"scan_in\[(\d+)\]", name)
             and not offset <= int(re.search(r"\d+", name).group()) < index]
    check.expect(not extra or offset > 0, "no scan input left over", f"scan inputs without a chain: {extra}")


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

    check_utilization(check, design, sizes, read_synthesis_area(args.cells), args.utilization,
                      args.tolerance, args.placed_limit)
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    orientations = set(args.orientations.split(","))
    check_macros(check, design, sizes, halo, orientations)

    if args.level == "slice":
        edge = {"bottom": "south", "top": "north", "left": "west", "right": "east"}[settings["SLICE_PIN_EDGE"]]
        check_pins(check, design, {edge: ["*"]})
        check_clock_corner(check, design, "clk_bm", settings["SLICE_CLOCK_CORNER"], args.clock_reach)
    else:
        check_pins(check, design, TOP_EDGES)

    check_scan(check, design, scan_plan(settings["SCAN_CHAINS"]), int(settings.get("SCAN_PORT_OFFSET", "0")))
    check_layers(check, design, settings, args.top_layer)
    return check.report()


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


def selftest():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        paths = {name: os.path.join(folder, name) for name in ("cells.lef", "config.mk", "layers.tcl", "cells.txt")}
        with open(paths["cells.lef"], "w") as lef:
            lef.write(SELFTEST_LEF)
        with open(paths["config.mk"], "w") as config:
            config.write(SELFTEST_CONFIG)
        with open(paths["layers.tcl"], "w") as layers:
            layers.write("set_routing_layers -signal Metal2-Metal5\n")
        with open(paths["cells.txt"], "w") as cells:
            cells.write(f"       6   {0.53 * 189.6 * 186.66:.3f} cells\n")

        def run(text):
            def_path = os.path.join(folder, "test.def")
            with open(def_path, "w") as handle:
                handle.write(text)
            arguments = ["slice", "--def", def_path, "--config", paths["config.mk"], "--lef", paths["cells.lef"],
                         "--cells", paths["cells.txt"], "--orientations", "N", "--clock-reach", "20"]
            saved = sys.stdout
            output_path = os.path.join(folder, "out.txt")
            with open(output_path, "w") as sys.stdout:
                status = run_checks(parse_arguments(arguments))
            sys.stdout = saved
            with open(output_path) as output:
                return status, output.read()

        status, output = run(GOOD_DEF)
        if status != 0:
            print(f"FAIL  the good floorplan fails:\n{output}")
            failed += 1
        else:
            print("ok    the good floorplan passes")
        for title, fault, message in FAULTS:
            status, output = run(fault(GOOD_DEF))
            if status != 0 and message in output:
                print(f"ok    {title} is caught")
            else:
                print(f"FAIL  {title} is not caught ({message!r} missing):\n{output}")
                failed += 1
    print(f"{len(FAULTS) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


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
