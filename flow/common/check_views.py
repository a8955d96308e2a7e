#!/usr/bin/env python3
"""Clock-to-output delays of a block's timing views, which must follow their corners."""

import argparse
import re
import statistics
import sys

# The fast corner's cells take about 0.45 times the slow corner's delay. A fast
# view whose delays reach 0.8 of the slow view's was timed with slow delays.
FAST_TO_SLOW_LIMIT = 0.8


def clock_to_output(path):
    """Least delay from the clock edge to each output pin, in the view's unit."""
    with open(path) as view:
        text = view.read()
    delays = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[pin.end():pin.end() + 20000]
        if not re.match(r"[^}]*direction\s*:\s*output", body, re.S):
            continue
        for arc in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(?:timing|\})", body, re.S):
            if not re.search(r"timing_type\s*:\s*\"?rising_edge", arc.group(1)):
                continue
            values = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", arc.group(1), re.S)
            if values:
                first = float(values.group(1).split(",")[0])
                delays[pin.group(1)] = min(first, delays.get(pin.group(1), first))
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typ", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--pin", default="bm_valid", help="output whose delays are printed")
    args = parser.parse_args()

    views = {corner: clock_to_output(getattr(args, corner)) for corner in ("slow", "typ", "fast")}
    pins = sorted(set(views["slow"]) & set(views["typ"]) & set(views["fast"]))
    failures = []
    if not pins:
        failures.append("no output with a clock-to-output arc in all three views")
    for name in pins:
        slow, typ, fast = (views[corner][name] for corner in ("slow", "typ", "fast"))
        if not fast < typ < slow:
            failures.append(f"{name}: fast {fast}, typical {typ}, slow {slow} out of order")
        elif fast > FAST_TO_SLOW_LIMIT * slow:
            failures.append(f"{name}: fast {fast} is {fast / slow:.2f} of slow {slow}")

    if args.pin in pins:
        print(f"{args.pin} clock to output: slow {views['slow'][args.pin]}, typical {views['typ'][args.pin]}, "
              f"fast {views['fast'][args.pin]}")
    if pins:
        ratio = statistics.median(views["fast"][name] / views["slow"][name] for name in pins)
        print(f"{len(pins)} outputs, median fast to slow {ratio:.2f}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
