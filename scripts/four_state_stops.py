#!/usr/bin/env python3
"""Figures and verdict of the four-state stop and restart runs, one log per seed."""

import argparse
import re
import sys
from pathlib import Path

GATES = 4
MIN_RESTARTS = 20
MIN_STOPS = 20
MAX_REJOIN_PERIODS = 2.0
MIN_PULSE = 0.45

HEADER = re.compile(r"^test stops, .*, clk_smp ([\d.]+) ns$")
STOPS = re.compile(r"stops done, slice rejoins (\d+) (\d+) (\d+) (\d+), link stops (\d+), clk_apb stops (\d+)")
REJOINS = re.compile(r"^rejoins (\d+), .*largest ([\d.]+) clk_smp cycles \(([\d.]+) sync periods\), (\d+) not measurable")
WORDS = re.compile(r"^words received (\d+): (\d+) data, (\d+) alt, (\d+) optional, (\d+) past the listed end, (\d+) mismatches")
LATENCY = re.compile(r"^crossing after an idle edge .*, L = (\d+),")
GATE = re.compile(r"^gate (\S+): (\d+) pulses, (\d+) closings .*narrowest high ([\d.]+) low ([\d.]+) "
                  r"opening ([\d.]+) closing ([\d.]+) of the period, (\d+) short, (\d+) unknown, GATE (PASS|FAIL)")


def judge(log_path, period):
    """Return the figures of one run and the list of reasons it fails."""
    problems = []
    rc_path = log_path.with_suffix(".rc")
    if not log_path.exists():
        return {}, [f"no log {log_path}"]
    text = log_path.read_text(errors="replace").splitlines()
    if not rc_path.exists():
        problems.append("no exit status")
    elif rc_path.read_text().strip() != "0":
        problems.append(f"simulator exit {rc_path.read_text().strip()}")

    def find(pattern):
        for line in text:
            match = pattern.search(line)
            if match:
                return match
        problems.append(f"no line matching '{pattern.pattern[:40]}'")
        return None

    figures = {}
    header = find(HEADER)
    if header:
        figures["period"] = header.group(1)
        if period is not None and abs(float(header.group(1)) - period) > 1e-4:
            problems.append(f"clk_smp ran at {header.group(1)} ns, not {period:g} ns")

    stops = find(STOPS)
    if stops:
        restarts = [int(value) for value in stops.groups()[:4]]
        figures["restarts"] = " ".join(str(value) for value in restarts)
        figures["link"] = int(stops.group(5))
        figures["apb"] = int(stops.group(6))
        if min(restarts) < MIN_RESTARTS:
            problems.append(f"a slice restarted only {min(restarts)} times")
        if figures["link"] < MIN_STOPS or figures["apb"] < MIN_STOPS:
            problems.append("too few clock stops")

    rejoins = find(REJOINS)
    if rejoins:
        figures["rejoin"] = float(rejoins.group(3))
        if figures["rejoin"] > MAX_REJOIN_PERIODS:
            problems.append(f"rejoin took {figures['rejoin']} sync periods")
        if int(rejoins.group(4)):
            problems.append(f"{rejoins.group(4)} rejoins not measurable")

    words = find(WORDS)
    if words:
        figures["words"] = int(words.group(1)) - int(words.group(5))
        if int(words.group(6)):
            problems.append(f"{words.group(6)} mismatches")

    latency = find(LATENCY)
    if latency:
        figures["latency"] = int(latency.group(1))

    gates = [GATE.search(line) for line in text]
    gates = [match for match in gates if match]
    if len(gates) != GATES:
        problems.append(f"{len(gates)} gate summaries, {GATES} expected")
    if gates:
        narrowest = min(min(float(match.group(index)) for index in (4, 5, 6, 7)) for match in gates)
        figures["pulse"] = f"{narrowest:.3f}"
        figures["closings"] = min(int(match.group(3)) for match in gates)
        if narrowest < MIN_PULSE:
            problems.append(f"gated-clock pulse of {narrowest:.3f} of a period")
        for match in gates:
            if match.group(10) != "PASS":
                problems.append(f"gate monitor {match.group(1)} failed")

    bench = [line for line in text if line.startswith("BENCH ")]
    figures["bench"] = bench[-1] if bench else "no verdict"
    if not bench or bench[-1] != "BENCH PASS":
        problems.append(figures["bench"])
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, help="clk_smp period in ns that every run must have used")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()
    logs = [Path(arg) for arg in args.logs]
    if not logs:
        print("no logs given")
        return 1

    print(f"{'seed log':<14} {'clk_smp':>7} {'restarts':<12} {'link':>4} {'apb':>4} {'rejoin':>6} "
          f"{'pulse':>6} {'closings':>8} {'words':>6} {'L':>3}  bench")
    failed = 0
    for log_path in logs:
        figures, problems = judge(log_path, args.period)
        print(f"{log_path.stem:<14} {figures.get('period', '-'):>7} {figures.get('restarts', '-'):<12} "
              f"{figures.get('link', '-'):>4} {figures.get('apb', '-'):>4} {figures.get('rejoin', '-'):>6} "
              f"{figures.get('pulse', '-'):>6} {figures.get('closings', '-'):>8} {figures.get('words', '-'):>6} "
              f"{figures.get('latency', '-'):>3}  {figures.get('bench', '-')}")
        for problem in problems:
            print(f"  FAIL {problem}")
        failed += bool(problems)

    print("clk_smp period in ns, rejoin in sync periods, pulse as a fraction of the clk_smp period, "
          "closings per gate (least)")
    at = f" at {args.period:g} ns ({1000.0 / args.period:.1f} MHz)" if args.period else ""
    if failed:
        print(f"FOUR-STATE STOPS FAIL{at}: {failed} of {len(logs)} runs")
        return 1
    print(f"FOUR-STATE STOPS PASS{at}: {len(logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
