#!/usr/bin/env python3
"""Idle standard-cell power against four-beam power, from gate-level activity."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import cell_models, model_files, modules

SCENARIOS = ("four_beam", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")
# Six delay SRAMs, the table SRAM and two coefficient SRAMs in each slice;
# E8's eight delay SRAMs make 17 (--macros)
MACRO_COUNT = 15
MIN_ANNOTATED_PCT = 95.0
TIME = re.compile(r"\((T0|T1|TX|TZ) (\d+)\)")


def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlists + [args.case]:
        if not Path(path).exists():
            sys.exit(f"missing {path}")

    # Table and CTRL writes of the case; the bench writes its own CTRL last
    writes = []
    for line in (Path(args.case) / "stimulus.txt").read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:2] == ["setup", "write"] and len(words) == 4:
            writes.append(f"{int(words[2], 16):04x}{int(words[3], 16):08x}")
    if not writes:
        sys.exit(f"{args.case}/stimulus.txt has no set-up writes")
    (out / "setup.hex").write_text("\n".join(writes) + "\n")

    netlists = modules(args.netlists)
    models = [str(cell_models(args.liberty, out))]
    files = models + model_files(netlists, models, args.model_dir) + args.netlists + args.bench
    (out / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    print(f"{len(writes)} set-up writes, {len(files)} files in {out / 'files.f'}")
    return 0


def saif_duration_ns(path):
    head = path.read_text(errors="replace")[:4096]
    duration = re.search(r"\(DURATION\s+([\d.]+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    if not duration or not scale:
        return None
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return float(duration.group(1)) * int(scale.group(1)) * unit


def read_power(path):
    """Group rows of report_power in watts, and the annotated share of pins"""
    text = path.read_text()
    groups = {}
    for name in GROUPS + ("Total",):
        row = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            return None, f"no {name} row in {path}"
        groups[name] = [float(value) for value in row.groups()]
    macros = re.search(r"^macros (\d+)\n(?:.*\n){3}((?:(?: +\S+){4} \S+\n)*)", text, re.M)
    if not macros:
        return None, f"no SRAM list in {path}"
    names = set(re.findall(r"^(?: +\S+){4} (\S+)$", macros.group(2), re.M))
    if int(macros.group(1)) != MACRO_COUNT or len(names) != MACRO_COUNT:
        return None, f"{path}: {MACRO_COUNT} SRAM instances expected"

    sources = re.search(r"^activity sources\n((?:\w+ +\d+\n)+)(?:Unannotated pins:\n((?: \S+\n)*))?", text, re.M)
    if not sources:
        return None, f"no activity count in {path}"
    pins = {name: int(count) for name, count in re.findall(r"^(\w+) +(\d+)$", sources.group(1), re.M)}
    if "saif" not in pins:
        return None, f"{path}: no pin took its activity from the file"

    # The SRAMs' pins find no match in the file and take the activity of
    # their nets' drivers, so the share is taken over the standard cells
    unannotated = re.findall(r"^ (\S+)/\S+$", sources.group(2) or "", re.M)
    sram_pins = sum(1 for instance in unannotated if instance in names)
    groups["annotated"] = 100.0 * pins["saif"] / (sum(pins.values()) - sram_pins)
    return groups, None


def scale(args):
    """Copy of a SAIF file with every time stretched from one clock period to another"""
    source = Path(args.activity)
    out = Path(args.out)
    if not source.exists():
        sys.exit(f"missing {source}")
    factor = args.to_period / args.from_period
    partial = out.with_name(out.name + ".partial")
    nets = 0
    duration = None

    # Each net's T0, T1 and TX (and TZ) add up to the duration, so the
    # rounding is taken up by the largest of them to keep the sum exact.
    # Toggle counts stay as they are.
    with source.open() as reader, partial.open("w") as writer:
        for line in reader:
            times = list(TIME.finditer(line))
            if times:
                values = {match.group(1): int(match.group(2)) for match in times}
                scaled = {name: round(value * factor) for name, value in values.items()}
                largest = max(values, key=values.get)
                scaled[largest] = round(sum(values.values()) * factor) - sum(
                    value for name, value in scaled.items() if name != largest)
                line = TIME.sub(lambda match: f"({match.group(1)} {scaled[match.group(1)]})", line)
                nets += 1
            elif line.startswith("(DURATION"):
                match = re.fullmatch(r"\(DURATION (\d+)\)\s*", line)
                if not match:
                    partial.unlink()
                    sys.exit(f"{source}: unparsed duration line {line.strip()}")
                duration = round(int(match.group(1)) * factor)
                line = f"(DURATION {duration})\n"
            writer.write(line)
    if duration is None or not nets:
        partial.unlink()
        sys.exit(f"{source}: no duration or no net times")
    partial.rename(out)
    print(f"{out}: {nets} nets and the duration scaled by {factor:.6f} ({args.from_period:g} to {args.to_period:g} ns)")
    return 0


def activity_file(folder, grade):
    """The recorded activity at the bench's period, a scaled copy at any other"""
    if abs(grade.period - grade.bench_period) < 1e-6:
        return folder / "activity.saif"
    return folder / f"activity_{grade.name}.saif"


def check_scenario(folder, grade, window_ns):
    """Power figures of one scenario at one grade, or the reason they can't be used"""
    log = folder / "simulation.log"
    status = folder / "simulation.rc"
    activity = activity_file(folder, grade)
    report = folder / f"power_{grade.name}.txt"
    for path in (log, status, activity, report):
        if not path.exists():
            return None, f"missing {path}"
    if status.read_text().strip() != "0":
        return None, f"the simulator ended with {status.read_text().strip()}, see {log}"
    if not re.search(r"^POWER BENCH PASS$", log.read_text(), re.M):
        return None, f"the bench did not pass, see {log}"

    duration = saif_duration_ns(activity)
    if duration is None:
        return None, f"no duration in {activity}"
    if abs(duration - window_ns) > 1.0:
        return None, f"{activity} covers {duration:.1f} ns, the window is {window_ns:.1f} ns"

    groups, problem = read_power(report)
    if problem:
        return None, problem
    if groups["annotated"] < MIN_ANNOTATED_PCT:
        return None, f"{report}: activity on {groups['annotated']:.1f}% of the pins"

    figures = {"annotated": groups["annotated"]}
    for column, name in enumerate(("internal", "switching", "leakage", "total")):
        figures[name] = sum(groups[group][column] for group in STANDARD_CELL_GROUPS) * 1e3
        figures[f"macro_{name}"] = groups["Macro"][column] * 1e3
    figures["with_macros"] = groups["Total"][3] * 1e3
    return figures, None


class Grade:
    def __init__(self, name, period, ceiling, bench_period):
        self.name = name
        self.period = float(period)
        # A block without a power ceiling gives "none": its four-beam figure is
        # then only required to exist
        self.ceiling = None if ceiling == "none" else float(ceiling)
        self.bench_period = bench_period
        self.rate = f"{1000.0 / self.period:.1f} MHz"


def report(args):
    global MACRO_COUNT
    MACRO_COUNT = args.macros
    folders = {"four_beam": Path(args.four_beam), "idle": Path(args.idle)}
    labels = {"four_beam": "four_beam", "idle": folders["idle"].name}
    grades = [Grade(*spec, args.bench_period) for spec in args.grade]
    verdicts = []

    for grade in grades:
        # The window of the recorded activity, on the grade's time base
        window_ns = args.window_ns * grade.period / args.bench_period
        figures = {}
        problems = {}
        for scenario, folder in folders.items():
            figures[scenario], problems[scenario] = check_scenario(folder, grade, window_ns)

        print(f"{grade.rate} ({grade.period:g} ns)")
        if abs(grade.period - args.bench_period) > 1e-6:
            print(f"  activity recorded at {args.bench_period:g} ns a cycle, taken at {grade.period:g} ns a cycle; "
                  "clk_lnk and clk_apb are sped up alike, which errs high")
        if not any(problems.values()):
            print(f"  {'scenario':10s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'cells':>9s} "
                  f"{'SRAMs':>9s} {'total':>9s} {'annotated':>9s}")
            for scenario in SCENARIOS:
                row = figures[scenario]
                print(f"  {labels[scenario]:10s} {row['internal']:9.3f} {row['switching']:9.3f} "
                      f"{row['leakage']:9.4f} {row['total']:9.3f} {row['macro_total']:9.3f} "
                      f"{row['with_macros']:9.3f} {row['annotated']:8.1f}%")
            ratio_macros = 100.0 * figures["idle"]["with_macros"] / figures["four_beam"]["with_macros"]
            print(f"  {labels['idle']} / four_beam with the SRAMs: {ratio_macros:.2f}%")
        for scenario, problem in problems.items():
            if problem:
                print(f"  {labels[scenario]}: {problem}")

        # Four-beam power against the grade's ceiling, and idle against four-beam
        bound = "no ceiling" if grade.ceiling is None else f"ceiling {grade.ceiling:g} mW"
        if problems["four_beam"]:
            verdicts.append((f"four_beam, standard cells, {grade.rate}: no figure ({bound})", False))
        else:
            total = figures["four_beam"]["total"]
            verdicts.append((f"four_beam, standard cells, {grade.rate}: {total:.3f} mW ({bound})",
                             grade.ceiling is None or total <= grade.ceiling))
        if any(problems.values()):
            verdicts.append((f"{labels['idle']} / four_beam, standard cells, {grade.rate}: no figure "
                             f"(limit {args.limit:g}%)", False))
        else:
            ratio = 100.0 * figures["idle"]["total"] / figures["four_beam"]["total"]
            verdicts.append((f"{labels['idle']} / four_beam, standard cells, {grade.rate}: {ratio:.2f}% "
                             f"(limit {args.limit:g}%)", ratio <= args.limit))

    print("(mW; cells = standard cells, internal + switching + leakage; annotated = standard-cell pins "
          "with activity from the file)")
    for text, passed in verdicts:
        print(f"{text} {'PASS' if passed else 'FAIL'}")
    verdict = "PASS" if all(passed for _, passed in verdicts) else "FAIL"
    print(f"IDLE POWER {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("prepare", help="cell models, file list and the case's set-up writes")
    files.add_argument("--netlists", nargs="+", required=True)
    files.add_argument("--bench", nargs="+", required=True, help="package and bench sources, in order")
    files.add_argument("--liberty", required=True, help="standard cells")
    files.add_argument("--model-dir", required=True, help="SRAM models, found by module name")
    files.add_argument("--case", required=True, help="case folder whose table set-up is used")
    files.add_argument("--out", required=True)

    stretch = commands.add_parser("scale", help="SAIF copy on the time base of another clock period")
    stretch.add_argument("--activity", required=True)
    stretch.add_argument("--out", required=True)
    stretch.add_argument("--from-period", type=float, required=True, help="ns, the bench's")
    stretch.add_argument("--to-period", type=float, required=True, help="ns")

    judge = commands.add_parser("report", help="the powers, the ratios and the verdict at each grade")
    judge.add_argument("--four-beam", required=True, help="folder of the four-beam run")
    judge.add_argument("--idle", required=True, help="folder of the idle run")
    judge.add_argument("--window-ns", type=float, required=True, help="of the recorded activity")
    judge.add_argument("--bench-period", type=float, required=True, help="ns, clk_smp in the bench")
    judge.add_argument("--limit", type=float, required=True, help="percent")
    judge.add_argument("--macros", type=int, default=MACRO_COUNT, help="SRAM instances of the block")
    judge.add_argument("--grade", nargs=3, action="append", required=True,
                       metavar=("NAME", "PERIOD_NS", "CEILING_MW"), help="four-beam ceiling at a clk_smp period, or none")

    args = parser.parse_args()
    return {"prepare": prepare, "scale": scale, "report": report}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
