#!/usr/bin/env python3
"""Lists the violations of a KLayout antenna report and judges them."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_report(path):
    """Categories with their descriptions, and each item's category and values."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise SystemExit(f"{path}: not a report database")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name.strip("'")] = category.findtext("description") or ""
    items_node = root.find("items")
    if items_node is None:
        raise SystemExit(f"{path}: no items section")
    items = []
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, (item.findtext("cell") or "").strip("'"), values))
    return categories, items


def ratio_of(values):
    """Largest number in an item's values other than coordinates, or None."""
    numbers = []
    for value in values:
        if value.startswith(("polygon:", "box:", "edge:", "edge-pair:", "path:")):
            continue
        numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", value)]
    return max(numbers) if numbers else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="KLayout report database (.lyrdb)")
    parser.add_argument("--ratio-allowed", type=float, required=True,
                        help="largest ratio that may stand on a cumulative metal or via rule")
    args = parser.parse_args()

    categories, items = read_report(args.report)
    if not categories:
        print(f"FAIL {args.report}: no rule categories, so the deck did not run")
        return 1
    failures = 0
    for category, cell, values in items:
        ratio = ratio_of(values)
        cumulative = re.match(r"Ant\.[bdef]_", category)
        if cumulative and ratio is not None and ratio <= args.ratio_allowed:
            verdict = f"stands (ratio {ratio:.1f}, at most {args.ratio_allowed:.0f})"
        else:
            verdict = "FAIL" + (f" (ratio {ratio:.1f})" if ratio is not None else " (no ratio given)")
            failures += 1
        location = next((value for value in values if value.startswith(("polygon:", "box:"))), "")
        print(f"{category} in {cell}: {verdict} {location[:80]}")
    print(f"{len(categories)} rules, {len(items)} violations, {failures} that cannot stand")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
