#!/usr/bin/env python3
"""Main figures of the sign-off runs of both levels, as an RST table.

Reads report.json of each run folder given and prints the figures that the
README, CHANGES.rst and the run records quote. A missing report or figure
fails, so a table is never printed with a hole in it.
"""

import argparse
import json
import sys
from pathlib import Path

ROWS = [
    ("verdict", "verdict", "{}"),
    ("setup slack, slow corner, func", "setup_slack_func_slow_1p08V_125C_ns", "{:+.3f} ns"),
    ("hold slack, fast corner, func", "hold_slack_func_fast_1p32V_m40C_ns", "{:+.3f} ns"),
    ("hold slack, slow corner, func", "hold_slack_func_slow_1p08V_125C_ns", "{:+.3f} ns"),
    ("worst setup / hold, any mode", "setup_slack_ns/hold_slack_ns", "{:+.3f} / {:+.3f} ns"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("synthesized cells", "synth_cells", "{:,.0f}"),
    ("die area", "die_area_um2", "{:,.0f} um2"),
    ("cell area", "cell_area_um2", "{:,.0f} um2"),
    ("wire length", "wire_length_um", "{:,.0f} um"),
    ("power on the workload", "power_mw", "{:.2f} mW"),
    ("static IR drop", "ir_drop_pct", "{:.3f}%"),
    ("clock skew at the registers", "clock_skew_ns", "{:.3f} ns"),
    ("lines / branches covered", "lines_percent/branches_percent", "{:.1f}% / {:.1f}%"),
    ("mutants caught, all / control", "mutants_percent/control_mutants_percent", "{:.1f}% / {:.1f}%"),
    ("DRC / router violations", "drc_violations/router_violations", "{:.0f} / {:.0f}"),
]


def value(report, key):
    if key == "verdict":
        return report["verdict"]
    figures = report["figures"]
    missing = [part for part in key.split("/") if part not in figures]
    if missing:
        raise KeyError(", ".join(missing))
    return [figures[part] for part in key.split("/")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, one a column")
    args = parser.parse_args()

    reports = []
    for folder in args.runs:
        path = Path(folder) / "report.json"
        if not path.is_file():
            print(f"FAIL no report in {folder}")
            return 1
        reports.append(json.loads(path.read_text()))

    cells = []
    for label, key, form in ROWS:
        row = [label]
        for report in reports:
            try:
                found = value(report, key)
            except KeyError as missing:
                print(f"FAIL {report.get('name')}: no figure {missing}")
                return 1
            row.append(form.format(*found) if isinstance(found, list) else form.format(found))
        cells.append(row)

    header = ["figure"] + [report.get("name", "?") for report in reports]
    widths = [max(len(row[i]) for row in cells + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
    print(rule)
    print(line(header))
    print(rule)
    for row in cells:
        print(line(row))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
