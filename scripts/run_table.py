#!/usr/bin/env python3
"""Writes runs/runs.csv from one build: its stage reports and sign-off runs.

Each level gets a row for placement, the clock tree, global route and the
final database, the top one more for the final database after the
identification register's ECO, and each level a sign-off row at each speed
grade, judged on the released database. The block gets rows for the flat
timing at each grade and the strict antenna deck. With --variant e8 the
build is E8's (build/e8), with its one grade, 137.5 MHz, and its sign-off
configurations. Setup is the slow corner's
worst slack and hold the fast corner's (placement has one report, at the
slow corner). A report that is missing or lacks its summary fails, so the
table never has a silent hole.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

NAME = "release"
FIELDS = ["run", "date", "level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc",
          "area_um2", "cells", "commit"]


class Missing(Exception):
    pass


def summary(path):
    text = read(path)
    found = dict(re.findall(r"^(wns|tns|whs|ths) ([+-]?[\d.]+)$", text, re.M))
    if not {"wns", "tns", "whs"} <= found.keys():
        raise Missing(f"{path}: no summary")
    area = re.search(r"^Design area (\d+) um\^2", text, re.M)
    return found, area.group(1) if area else ""


def read(path):
    if not path.is_file():
        raise Missing(f"{path}: missing")
    return path.read_text(errors="replace")


def overflow(log):
    counts = re.findall(r"Overflow: (\d+) tracks", read(log))
    if not counts:
        raise Missing(f"{log}: no overflow line")
    return counts[-1]


# Sign-off configurations of the released database, by variant, level and
# grade, and the grades of the flat timing
VARIANTS = {
    "": ({
        "dbf_slice": (("signoff_150", "dbf_slice_150"), ("signoff_137", "dbf_slice")),
        "tutsan_dbf": (("signoff_150", "tutsan_dbf_eco_150"), ("signoff_137", "tutsan_dbf_eco")),
    }, ("150", "137")),
    "e8": ({
        "dbf_slice": (("signoff_137", "dbf_slice_e8"),),
        "tutsan_dbf": (("signoff_137", "tutsan_dbf_e8"),),
    }, ("137",)),
}
SIGNOFFS, GRADES = VARIANTS[""]


def level_rows(build, level, commit, date):
    root = build / level
    logs = root / "route_flow" / "logs" / "ihp-sg13g2" / level / "base"
    rows = []
    place, area = summary(root / "place_timing.txt")
    rows.append(["place", place["wns"], place["tns"], place["whs"], "", "", area, ""])
    for stage, prefix in (("cts", "cts"), ("global_route", "grt")):
        slow, area = summary(root / f"{prefix}_timing_slow.txt")
        fast, _ = summary(root / f"{prefix}_timing_fast.txt")
        spill = overflow(logs / "5_1_grt.log") if stage == "global_route" else ""
        rows.append([stage, slow["wns"], slow["tns"], fast["whs"], spill, "", area, ""])
    finals = [("final", root / "final")]
    if level == "tutsan_dbf":
        finals.append(("eco_final", root.parent / "tutsan_dbf_eco" / "final"))
    for stage, folder in finals:
        slow, area = summary(folder / "timing_slow.txt")
        fast, _ = summary(folder / "timing_fast.txt")
        rows.append([stage, slow["wns"], slow["tns"], fast["whs"], "", "", area, ""])

    for stage, config in SIGNOFFS[level]:
        figures = json.loads(read(root.parent / "signoff" / config / "report.json"))["figures"]
        rows.append([stage, f"{figures['setup_slack_ns']:+.3f}", "", f"{figures['hold_slack_ns']:+.3f}", "",
                     f"{figures['drc_violations']:.0f}", f"{figures['cell_area_um2']:.0f}",
                     f"{figures['placed_cells']:.0f}"])
    return [[f"{NAME}_{level}_{row[0]}", date, level] + row + [commit] for row in rows]


def block_rows(build, commit, date):
    rows = []
    for grade in GRADES:
        setup = hold = None
        for corner in ("slow", "typ", "fast"):
            run = f"func{grade}_{corner}"
            text = read(build / "flat" / f"{run}.log")
            setup_match = re.search(r"setup slack, whole block\s+([+-]?[\d.]+) ns", text)
            hold_match = re.search(r"hold slack, whole block\s+([+-]?[\d.]+) ns", text)
            if not setup_match or not hold_match:
                raise Missing(f"{run}.log: no whole-block slack")
            setup = min(setup, float(setup_match.group(1))) if setup is not None else float(setup_match.group(1))
            hold = min(hold, float(hold_match.group(1))) if hold is not None else float(hold_match.group(1))
        rows.append([f"{NAME}_flat_timing_{grade}", date, "both", "flat timing", f"{setup:+.3f}", "", f"{hold:+.3f}",
                     "", "", "", "", commit])
    violations = 0
    for level in ("dbf_slice", "tutsan_dbf"):
        match = re.search(r"(\d+) violations", read(build / "antenna" / f"{level}.txt"))
        if not match:
            raise Missing(f"{level}.txt: no violation count")
        violations += int(match.group(1))
    rows.append([f"{NAME}_antenna_strict", date, "both", "antenna strict", "", "", "", "", str(violations),
                 "", "", commit])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", help="the build folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--date", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="release", help="prefix of the rows' run names")
    parser.add_argument("--keep", action="store_true",
                        help="keep the rows of other names that the table already holds")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="",
                        help="e8 for E8's build; the six-element block by default")
    args = parser.parse_args()
    global NAME, SIGNOFFS, GRADES
    NAME = args.name
    SIGNOFFS, GRADES = VARIANTS[args.variant]

    build = Path(args.build)
    try:
        rows = level_rows(build, "dbf_slice", args.commit, args.date)
        rows += level_rows(build, "tutsan_dbf", args.commit, args.date)
        rows += block_rows(build, args.commit, args.date)
    except Missing as missing:
        print(f"FAIL {missing}")
        return 1
    kept = []
    if args.keep and Path(args.out).is_file():
        with open(args.out, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != FIELDS:
                print(f"FAIL {args.out}: another header")
                return 1
            kept = [row for row in reader if not row[0].startswith(f"{NAME}_")]
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(FIELDS)
        writer.writerows(kept + rows)
    print(f"{len(rows)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
