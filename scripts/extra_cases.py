#!/usr/bin/env python3
"""Verdict of the stop and restart runs on the extra cases, one log per case, grade and seed."""

import argparse
import re
import sys
from pathlib import Path

SHORT_TRIALS = 4

HEADER = re.compile(r"^test stops, case (\S+), seed (\d+), clk_smp ([\d.]+) ns$")
SHORT_SYNCS = re.compile(r"syncs where one element of beam 0 alone steps up in round 0:(.*)$")
SHORT_SYNC = re.compile(r"(\d+) \(element (\d+)\)")
THRESHOLD = re.compile(r"short trials at ([\d.]+) ns$")
TRIAL = re.compile(r"beam 0 enabled [\d.]+ ns before the sync of sample (\d+), first k \d+ \(round (\d)\)")
DONE = re.compile(r"short-element rejoins (\d+)$")
EARLY_JOIN = re.compile(r"ERROR beam 0 joined in round 0 after the sync of sample (\d+), although element (\d+) missed")


def read_run(log_path):
    """Return what one log shows of its short trials, and the list of reasons it cannot be judged."""
    run = {"name": log_path.stem, "trials": [], "early": [], "bench": "no verdict"}
    problems = []
    if not log_path.exists():
        return run, [f"no log {log_path}"]
    rc_path = log_path.with_suffix(".rc")
    run["status"] = rc_path.read_text().strip() if rc_path.exists() else "none"
    lines = log_path.read_text(errors="replace").splitlines()

    headers = [HEADER.search(line) for line in lines]
    headers = [match for match in headers if match]
    if len(headers) != 1:
        return run, [f"{len(headers)} run headers"]
    run["case"], run["seed"], run["period"] = headers[0].group(1), headers[0].group(2), float(headers[0].group(3))

    offered = {}
    calibrated = False
    for line in lines:
        if match := SHORT_SYNCS.search(line):
            offered = {int(sync): int(element) for sync, element in SHORT_SYNC.findall(match.group(1))}
        elif THRESHOLD.search(line):
            calibrated = True
        elif calibrated and (match := TRIAL.search(line)):
            sync = int(match.group(1))
            if sync not in offered:
                problems.append(f"short trial at sample {sync}, which is no short sync")
            run["trials"].append((sync, offered.get(sync, -1), int(match.group(2))))
        elif match := DONE.search(line):
            run["done"] = int(match.group(1))
        elif match := EARLY_JOIN.search(line):
            run["early"].append(int(match.group(2)))
        elif line.startswith("BENCH "):
            run["bench"] = line
    if not offered:
        problems.append("no short syncs listed (was the run verbose?)")
    run["offered"] = sorted(set(offered.values()))
    return run, problems


def trial_elements(run):
    return " ".join(str(element) for _, element, _ in run["trials"]) or "-"


def judge_clean(run, case_dir):
    problems = []
    if not run["case"].startswith(case_dir + "/"):
        problems.append(f"case {run['case']} is not an extra case of {case_dir}")
    if run["status"] != "0":
        problems.append(f"simulator exit {run['status']}")
    if run["bench"] != "BENCH PASS":
        problems.append(run["bench"])
    if run.get("done") != SHORT_TRIALS or len(run["trials"]) != SHORT_TRIALS:
        problems.append(f"{len(run['trials'])} short trials, {SHORT_TRIALS} wanted")
    met = sorted({element for _, element, _ in run["trials"]})
    if met != run["offered"]:
        problems.append(f"short trials met elements {met}, the case offers {run['offered']}")
    if any(round_index != 1 for _, _, round_index in run["trials"]):
        problems.append("a short trial joined in round 0")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, action="append", required=True,
                        help="clk_smp period in ns; every run uses one of them, and each is used")
    parser.add_argument("--case-dir", default="extra",
                        help="folder of the extra cases as the bench names it, from its case folder")
    parser.add_argument("--mutant", type=int, help="element whose history_filled the RTL inverts; a run must catch it")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()
    logs = [Path(arg) for arg in args.logs]
    if not logs:
        print("no logs given")
        return 2

    print(f"{'run':<22} {'clk_smp':>7} {'offered':<9} {'trials':<9} {'early':<6} verdict")
    failed = 0
    caught = []
    used = set()
    for log_path in logs:
        run, problems = read_run(log_path)
        if "period" in run:
            matching = [period for period in args.period if abs(run["period"] - period) < 1e-4]
            if not matching:
                problems.append(f"clk_smp ran at {run['period']:g} ns")
            used.update(matching)
        if not problems and args.mutant is None:
            problems = judge_clean(run, args.case_dir)
        if problems:
            verdict = "FAIL"
        elif args.mutant is None:
            verdict = "pass"
        elif args.mutant in run["early"] and run["status"] != "0":
            verdict = "caught"
            caught.append(run["name"])
        elif run["status"] != "0" or run["bench"] != "BENCH PASS":
            verdict = f"failed otherwise ({run['bench']})"
        else:
            verdict = "not caught"
        offered = " ".join(str(element) for element in run.get("offered", [])) or "-"
        early = " ".join(str(element) for element in run["early"]) or "-"
        print(f"{run['name']:<22} {run.get('period', '-'):>7} {offered:<9} {trial_elements(run):<9} {early:<6} {verdict}")
        for problem in problems:
            print(f"  FAIL {problem}")
        failed += bool(problems)
    for period in sorted(set(args.period) - used):
        print(f"  FAIL no run at {period:g} ns")
        failed += 1

    print("offered: elements of beam 0 that rise alone at a sync; trials: element of each short trial; "
          "early: elements of the trials that joined in round 0")
    at = "at " + " and ".join(f"{period:g}" for period in args.period) + " ns"
    if args.mutant is not None:
        if failed:
            print(f"MUTANT {args.mutant} NOT JUDGED {at}: {failed} faults in {len(logs)} runs")
            return 2
        if not caught:
            print(f"MUTANT {args.mutant} SURVIVED {at}: {len(logs)} runs")
            return 1
        print(f"MUTANT {args.mutant} CAUGHT {at} by {' '.join(caught)}")
        return 0
    if failed:
        print(f"EXTRA CASES FAIL {at}: {failed} faults in {len(logs)} runs")
        return 1
    print(f"EXTRA CASES PASS {at}: {len(logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
