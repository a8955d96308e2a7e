#!/usr/bin/env python3
"""Counts the antenna diodes of a routed DEF, and those on nets into a block.

A diode is an instance of the diode cell; it stands at a block's pins when
its net also reaches a pin of an instance of the block. Prints the counts
and exits 1 when the DEF has no COMPONENTS or NETS section.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--diode", default="sg13g2_antennanp", help="the diode cell")
    parser.add_argument("--block", default="dbf_slice", help="the hardened block")
    args = parser.parse_args()

    text = open(args.def_file, encoding="utf-8", errors="replace").read()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not components or not nets:
        print(f"FAIL {args.def_file}: no COMPONENTS or NETS section")
        return 1
    master = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            master[words[1]] = words[2]
    diodes = {name for name, cell in master.items() if cell == args.diode}
    blocks = {name for name, cell in master.items() if cell == args.block}

    at_block = 0
    seen = set()
    for statement in re.split(r";\s*\n", nets.group(1)):
        head = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not head:
            continue
        instances = {inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2).split("+", 1)[0])}
        on_net = instances & diodes
        seen |= on_net
        if on_net and instances & blocks:
            at_block += len(on_net)
    print(f"{len(diodes)} diodes, {at_block} on nets into {args.block} pins, "
          f"{len(diodes) - at_block} elsewhere; {len(diodes - seen)} on no net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
