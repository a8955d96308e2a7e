#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in simulation."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
WINDOW = 256
HALF_PERIOD_NS = 20

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLOP = re.compile(r"^\s*(%s)\s+(\\\S+|\w+)\s*\((.*?)\);" % "|".join(SCAN_FLOPS), re.M | re.S)


def modules(paths):
    found = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            found[match.group(1)] = match.group(2)
    return found


def flop_count(name, netlists):
    body = netlists[name]
    count = 0
    for cell, _ in INSTANCE.findall(body):
        if cell in SCAN_FLOPS:
            count += 1
        elif cell in netlists:
            count += flop_count(cell, netlists)
    return count


def cell_models(liberty, out):
    """Cell models from the Liberty file, with the clock gates that the reader skips"""
    # These flops update by nonblocking assignment, so a flop behind a clock
    # gate samples the same edge as its neighbours whatever the delta order
    path = out / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                    f"write_verilog -noattr {path}"], check=True)
    text = Path(liberty).read_text()
    gates = []
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for cell, following in zip(starts, starts[1:] + [None]):
        body = text[cell.end():following.start() if following else len(text)]
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"(\w+)\"", body)
        if not kind:
            continue
        if kind.group(1) not in ("latch_posedge", "latch_posedge_precontrol"):
            sys.exit(f"{cell.group(1)}: no model for a {kind.group(1)} clock gate")
        role = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
            for name in ("clock", "enable", "test", "out"):
                if re.search(rf"clock_gate_{name}_pin\s*:\s*\"?true", pin.group(2)):
                    role[name] = pin.group(1)
        enable = role["enable"] + (f" | {role['test']}" if "test" in role else "")
        inputs = ", ".join(role[name] for name in ("clock", "enable", "test") if name in role)
        gates.append(f"""
module {cell.group(1)} ({role['out']}, {inputs});
  input {inputs};
  output {role['out']};
  reg open;
  always @* if (!{role['clock']}) open = {enable};
  assign {role['out']} = {role['clock']} & open;
endmodule
""")
    with path.open("a") as handle:
        handle.write("".join(gates))
    return path


def model_files(netlists, models, model_dir):
    """Macro models from model_dir for every module that nothing else defines"""
    defined = set(netlists) | set(modules(models))
    library = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            library.setdefault(name, path)

    wanted = []
    bodies = [(body, True) for body in netlists.values()]
    while bodies:
        body, strict = bodies.pop()
        cells = [cell for cell, _ in INSTANCE.findall(body)] if strict else \
            [cell for cell in re.findall(r"^\s*(\w+)\s*[#\\\w]", body, re.M) if cell in library]
        for cell in cells:
            if cell in defined:
                continue
            if cell not in library:
                sys.exit(f"no model for {cell}")
            defined.add(cell)
            if library[cell] not in wanted:
                wanted.append(library[cell])
                bodies.append((library[cell].read_text(), False))
    return [str(path) for path in wanted]


def patterns(chains, cycles):
    # Each chain gets a sequence of its own, so a chain read at another
    # chain's port cannot line up at any length
    sequences = []
    for chain in range(chains):
        draw = random.Random(f"scan chain {chain}")
        sequences.append("".join(draw.choice("01") for _ in range(cycles)))
    return sequences


def write_bench(out, top, ports, reset, sent, assert_resets):
    chains = len(sent)
    cycles = len(sent[0])
    (out / "pattern.mem").write_text(
        "".join("".join(sent[chain][t] for chain in reversed(range(chains))) + "\n"
                for t in range(cycles)))

    connections = []
    for direction, msb, _, name in ports:
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            continue
        elif name.startswith("clk_"):
            value = "clk"
        elif name == reset:
            value = "reset_n"
        elif name in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif name.startswith("rst_"):
            value = "1'b0" if assert_resets else "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    connections = ",\n".join(connections)

    (out / "scan_shift_bench.sv").write_text(f"""\
`timescale 1ns/1ps
module scan_shift_bench;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  always #{HALF_PERIOD_NS} clk = ~clk;

  {top} dut (
{connections}
  );

  // scan_out is read before each new bit goes in, so a chain of L flops
  // shows the bit sent L cycles earlier
  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int t = 0; t < CYCLES; t++) begin
      $display("shift %0d %b", t, scan_out);
      scan_in = pattern[t];
      @(negedge clk);
    end
    $display("shift done");
    $finish;
  end

endmodule
""")


def chain_length(sent, seen):
    for length in range(1, len(sent) - WINDOW + 1):
        if seen[length:] == sent[:len(sent) - length]:
            return length
    return None


def run(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlists = modules(args.netlists)
    if args.top not in netlists:
        sys.exit(f"{args.top} is in none of the netlists")

    ports = PORT.findall(netlists[args.top])
    widths = {name: int(msb or 0) + 1 for _, msb, _, name in ports}
    chains = widths.get("scan_in")
    if chains is None or widths.get("scan_out") != chains:
        sys.exit("scan_in and scan_out are missing or of different widths")
    flops = flop_count(args.top, netlists)
    sent = patterns(chains, flops + WINDOW)
    write_bench(out, args.top, ports, args.reset, sent, args.assert_resets)

    models = [str(cell_models(args.liberty, out))]
    files = models + model_files(netlists, models, args.model_dir) + args.netlists
    (out / "files.f").write_text("\n".join([str(Path(f).resolve()) for f in files]
                                           + [str(out / "scan_shift_bench.sv")]) + "\n")

    log = out / "simulation.log"
    with log.open("w") as handle:
        status = subprocess.run(args.simulator, shell=True, cwd=out, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "shift done" not in text:
        print(f"the simulator ended with {status} before the shift was done, see {log}")
        return 1

    seen = [[] for _ in range(chains)]
    for bits in re.findall(r"^shift \d+ ([01xzXZ]+)$", text, re.M):
        for chain in range(chains):
            seen[chain].append(bits[chains - 1 - chain].lower())
    if len(seen[0]) != len(sent[0]):
        print(f"{len(seen[0])} of {len(sent[0])} shift cycles in {log}")
        return 1

    passed = 0
    total = 0
    for chain in range(chains):
        length = chain_length(sent[chain], "".join(seen[chain]))
        if length is None:
            tail = set(seen[chain][-WINDOW:])
            state = f"stuck at {tail.pop()}" if len(tail) == 1 else "pattern never arrived intact"
            print(f"chain {chain:2d}: {state}  FAIL")
            continue
        print(f"chain {chain:2d}: {length:5d} flops  PASS")
        passed += 1
        total += length

    counted = "" if total == flops else "  FAIL"
    print(f"scan flops: {flops} in the netlist, {total} on passing chains{counted}")
    print(f"{passed} passed, {chains - passed} failed")
    return 0 if passed == chains and total == flops else 1


def cut(args):
    """Copy of a netlist with the scan input of one flop tied low"""
    text = Path(args.netlist).read_text()
    flops = list(FLOP.finditer(text))
    flop = flops[len(flops) // 2]
    body = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", flop.group(3))
    Path(args.copy).write_text(text[:flop.start(3)] + body + text[flop.end(3):])
    print(f"scan input of {flop.group(2)} tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    shift = commands.add_parser("run")
    shift.add_argument("--top", required=True)
    shift.add_argument("--reset", required=True, help="scan reset port, active low")
    shift.add_argument("--netlists", nargs="+", required=True)
    shift.add_argument("--liberty", required=True, help="standard cells")
    shift.add_argument("--model-dir", required=True, help="macro models, found by module name")
    shift.add_argument("--out", required=True)
    shift.add_argument("--simulator", required=True, help="command that runs OUT/files.f")
    shift.add_argument("--assert-resets", action="store_true",
                       help="hold the functional resets low instead of high")

    copy = commands.add_parser("cut")
    copy.add_argument("netlist")
    copy.add_argument("copy")

    args = parser.parse_args()
    return run(args) if args.command == "run" else cut(args)


if __name__ == "__main__":
    sys.exit(main())
