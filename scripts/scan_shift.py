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


def toggle_times(resets, duration_ns):
    """Times at which each functional reset changes, from the start of the shift"""
    # Short, medium and long gaps, so that resets are asserted for less than
    # a clock period as well as across many shift cycles
    draw = random.Random("functional resets")
    schedule = {}
    for name in resets:
        times = []
        now = 0.0
        while True:
            kind = draw.random()
            low, high = (0.3, 40.0) if kind < 0.4 else (40.0, 400.0) if kind < 0.8 else (400.0, 4000.0)
            now = round(now + draw.uniform(low, high), 3)
            if now >= duration_ns:
                break
            times.append(now)
        schedule[name] = times
    return schedule


def write_bench(out, bench, top, ports, reset, sent, assert_resets, schedule):
    chains = len(sent)
    cycles = len(sent[0])
    resets = list(schedule)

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
        elif name in schedule:
            value = f"functional_n[{resets.index(name)}]"
        elif name.startswith("rst_"):
            value = "1'b0" if assert_resets else "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    connections = ",\n".join(connections)

    blocks = ""
    for index, name in enumerate(resets):
        times = schedule[name]
        listed = ", ".join(f"{time:.3f}" for time in times)
        blocks += f"""
  // {name}
  localparam real AT_{index} [{len(times)}] = '{{{listed}}};

  initial begin
    wait (shifting);
    for (int i = 0; i < {len(times)}; i++) begin
      #(AT_{index}[i] - ($realtime - shift_start));
      functional_n[{index}] = ~functional_n[{index}];
      toggles[{index}]++;
    end
  end
"""
    if resets:
        toggling = f"""
  // Functional resets, toggled at random times while the chains shift
  logic [{len(resets) - 1}:0] functional_n = '1;
  int toggles [{len(resets)}] = '{{default: 0}};
  bit shifting = 1'b0;
  realtime shift_start;
{blocks}"""
        report = "".join(f'    $display("toggled {name} %0d", toggles[{index}]);\n'
                         for index, name in enumerate(resets))
        start = "    shift_start = $realtime;\n    shifting = 1'b1;\n"
    else:
        toggling = ""
        report = ""
        start = ""

    bench.write_text(f"""\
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
{toggling}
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
{start}    for (int t = 0; t < CYCLES; t++) begin
      $display("shift %0d %b", t, scan_out);
      scan_in = pattern[t];
      @(negedge clk);
    end
{report}    $display("shift done");
    $finish;
  end

endmodule
""")


def chain_length(sent, seen):
    for length in range(1, len(sent) - WINDOW + 1):
        if seen[length:] == sent[:len(sent) - length]:
            return length
    return None


def simulate(args, out, name, files, ports, sent, schedule):
    """One shift through every chain; the length of each chain, None where it failed"""
    chains = len(sent)
    bench = out / f"{name}_bench.sv"
    write_bench(out, bench, args.top, ports, args.reset, sent, args.assert_resets, schedule)
    (out / "files.f").write_text("\n".join(files + [str(bench)]) + "\n")

    log = out / f"{name}.log"
    with log.open("w") as handle:
        status = subprocess.run(args.simulator, shell=True, cwd=out, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "shift done" not in text:
        print(f"the simulator ended with {status} before the shift was done, see {log}")
        return None

    seen = [[] for _ in range(chains)]
    for bits in re.findall(r"^shift \d+ ([01xzXZ]+)$", text, re.M):
        for chain in range(chains):
            seen[chain].append(bits[chains - 1 - chain].lower())
    if len(seen[0]) != len(sent[0]):
        print(f"{len(seen[0])} of {len(sent[0])} shift cycles in {log}")
        return None

    for reset, times in schedule.items():
        done = re.search(rf"^toggled {reset} (\d+)$", text, re.M)
        if not done or int(done.group(1)) != len(times):
            print(f"{reset} toggled {done.group(1) if done else 'no'} of {len(times)} times, see {log}")
            return None

    lengths = []
    for chain in range(chains):
        length = chain_length(sent[chain], "".join(seen[chain]))
        if length is None:
            tail = set(seen[chain][-WINDOW:])
            state = f"stuck at {tail.pop()}" if len(tail) == 1 else "pattern never arrived intact"
            print(f"chain {chain:2d}: {state}  FAIL")
        else:
            print(f"chain {chain:2d}: {length:5d} flops  PASS")
        lengths.append(length)
    return lengths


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
    resets = [name for direction, _, _, name in ports
              if direction == "input" and name.startswith("rst_") and name != args.reset]
    if any(widths[name] != 1 for name in resets):
        sys.exit("a functional reset port is wider than one bit")
    flops = flop_count(args.top, netlists)
    sent = patterns(chains, flops + WINDOW)
    (out / "pattern.mem").write_text(
        "".join("".join(sent[chain][t] for chain in reversed(range(chains))) + "\n"
                for t in range(len(sent[0]))))

    models = [str(cell_models(args.liberty, out))]
    files = [str(Path(f).resolve()) for f in models + model_files(netlists, models, args.model_dir)
             + args.netlists]

    # Held resets first, then every functional reset toggling through the
    # whole shift, which must leave the chains' contents alone
    level = "low" if args.assert_resets else "high"
    runs = [("held", f"functional resets held {level}" if resets else None, {})]
    if resets:
        schedule = toggle_times(resets, len(sent[0]) * 2 * HALF_PERIOD_NS)
        counts = ", ".join(f"{name} {len(schedule[name])}" for name in resets)
        runs.append(("toggled", f"functional resets toggled during the shift ({counts} times)", schedule))
    else:
        print(f"no functional reset beside {args.reset}, so no run with toggled resets")

    passing = [True] * chains
    counted = True
    for name, title, schedule in runs:
        if title:
            print(title)
        lengths = simulate(args, out, name, files, ports, sent, schedule)
        if lengths is None:
            return 1
        for chain, length in enumerate(lengths):
            passing[chain] = passing[chain] and length is not None
        total = sum(length for length in lengths if length is not None)
        counted = counted and total == flops
        print(f"scan flops: {flops} in the netlist, {total} on passing chains{'' if total == flops else '  FAIL'}")

    passed = sum(passing)
    print(f"{passed} passed, {chains - passed} failed")
    return 0 if passed == chains and counted else 1


def cut(args):
    """Copy of a netlist with the scan input of one flop tied low"""
    text = Path(args.netlist).read_text()
    flops = list(FLOP.finditer(text))
    flop = flops[len(flops) // 2]
    body = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", flop.group(3))
    Path(args.copy).write_text(text[:flop.start(3)] + body + text[flop.end(3):])
    print(f"scan input of {flop.group(2)} tied low")
    return 0


# The top's reset synchronizers, and the functional reset that cleared their
# own flops in every mode before scan mode took them over
FROZEN_RESETS = {"u_rst_smp": "rst_smp_n", "u_rst_apb": "rst_apb_n", "u_rst_lnk": "rst_lnk_n"}
SYNC_FLOP = re.compile(r"^(\s*sg13g2_s?dfrbpq?_\d+\s+)(\\?(\w+)[.]\S*|\w+)(\s*\()(.*?)(\);)", re.M | re.S)


def frozen(args):
    """Copy of the top's netlist with the synchronizers' flops cleared by the functional resets"""
    text = Path(args.netlist).read_text()
    top = re.search(rf"^module\s+{args.top}\b.*?^endmodule", text, re.M | re.S)
    if not top:
        sys.exit(f"{args.top} is not in {args.netlist}")
    body = top.group(0)

    found = {name: [] for name in FROZEN_RESETS}

    def reconnect(flop):
        instance = flop.group(3) or ""
        if instance not in FROZEN_RESETS:
            return flop.group(0)
        net = FROZEN_RESETS[instance]
        pins, count = re.subn(r"\.RESET_B\s*\([^)]*\)", f".RESET_B({net})", flop.group(5))
        if count != 1:
            sys.exit(f"{flop.group(2)} has no single RESET_B pin")
        found[instance].append(flop.group(2))
        return flop.group(1) + flop.group(2) + flop.group(4) + pins + flop.group(6)

    body = SYNC_FLOP.sub(reconnect, body)
    for instance, flops in found.items():
        if len(flops) != 2:
            sys.exit(f"{instance}: {len(flops)} flops found, two expected")
        for flop in flops:
            print(f"{flop}: RESET_B from {FROZEN_RESETS[instance]}")
    Path(args.copy).write_text(text[:top.start()] + body + text[top.end():])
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

    old = commands.add_parser("frozen", help=frozen.__doc__)
    old.add_argument("--top", default="tutsan_dbf")
    old.add_argument("netlist")
    old.add_argument("copy")

    args = parser.parse_args()
    return {"run": run, "cut": cut, "frozen": frozen}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
