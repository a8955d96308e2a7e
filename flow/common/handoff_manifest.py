#!/usr/bin/env python3
"""Manifest of the hand-off folder, which must hold every view of every level."""

import argparse
import csv
import hashlib
import os
import sys

CORNERS = ("slow", "typ", "fast")


def expected_views(level, modes):
    """File name, view, corner or mode."""
    views = [(f"{level}.gds", "layout", ""), (f"{level}.lef", "abstract", ""), (f"{level}.v", "netlist", "")]
    views += [(f"{level}_{corner}.lib", "timing", corner) for corner in CORNERS]
    views += [(f"{level}_{corner}.spef", "parasitics", corner) for corner in CORNERS]
    views += [(f"{level}.{mode}.sdc", "constraints", mode) for mode in modes]
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder, one subfolder per level")
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level and the folder of final files that its views were made from (repeatable)")
    parser.add_argument("--commit", required=True, help="what git describe --always --dirty gives")
    parser.add_argument("--modes", required=True,
                        help="the hand-off's SDC kinds, space-separated, such as 'func_150 func_137 shift'")
    args = parser.parse_args()
    modes = args.modes.split()
    if not modes:
        sys.exit("--modes names no SDC kind")

    levels = []
    for entry in args.level:
        level, separator, source = entry.partition("=")
        if not separator or not level or not source:
            sys.exit(f"--level {entry!r} is not LEVEL=FOLDER")
        levels.append((level, os.path.normpath(source)))

    rows = []
    problems = []
    for level, source in levels:
        folder = os.path.join(args.folder, level)
        present = set(os.listdir(folder)) if os.path.isdir(folder) else set()
        expected = expected_views(level, modes)
        for name, view, corner_or_mode in expected:
            path = os.path.join(folder, name)
            if name not in present:
                problems.append(f"missing {level}/{name}")
            elif os.path.getsize(path) == 0:
                problems.append(f"empty {level}/{name}")
            else:
                rows.append([f"{level}/{name}", level, view, corner_or_mode, sha256(path), source, args.commit])
        for name in sorted(present - {entry[0] for entry in expected}):
            problems.append(f"unexpected {level}/{name}")

    for problem in problems:
        print(problem, file=sys.stderr)
    if problems:
        sys.exit(1)

    # The source column says which build of each level the views describe,
    # for the top the released one
    with open(os.path.join(args.folder, "manifest.csv"), "w", newline="") as manifest:
        writer = csv.writer(manifest)
        writer.writerow(["file", "level", "view", "corner_or_mode", "sha256", "source", "commit"])
        writer.writerows(rows)
    sources = ", ".join(f"{level} from {source}" for level, source in levels)
    print(f"manifest of {len(rows)} files at {args.commit}: {sources}")


if __name__ == "__main__":
    main()
