#!/usr/bin/env python3
"""Slice floorplan sizes and macro slots from the synthesized cell area."""

import argparse
import math
import os
import re

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

UTILIZATION = 0.53
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_COUNT = 2

# Rows between the two SRAMs' keep-outs, up to the top edge. The floorplan
# check and sign-off take the core from the rows' outline, which without
# them would end below the SRAMs.
SRAM_CHANNEL = 20.0

# The core sits this far inside the die, on the track grid
MARGIN_X = 10 * TRACK_X
MARGIN_Y = 2 * ROW_HEIGHT

# Pins: one track apart, alternating Metal2 and Metal4, with a gap between
# prefix groups, ending this far from the corner nearest the die centre
PIN_STEP_TRACKS = 1
PIN_GROUP_GAP_TRACKS = 8
PIN_CORNER_OFFSET = 12 * TRACK_X


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


def read_cell_area(path):
    """Total and macro area from the synthesis cell report."""
    total = None
    macros = 0.0
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                total = float(fields[1])
            elif len(fields) == 3 and fields[2].startswith("RM_IHPSG13"):
                macros += float(fields[1])
    if total is None:
        raise SystemExit(f"{path}: no cell total")
    return total - macros, macros


def read_macro_size(lef_path, name):
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(rf"MACRO {name}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"{lef_path}: no size for {name}")
    return float(match.group(1)), float(match.group(2))


def read_halo(config_path):
    """Macro halo in um, from the layout settings."""
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*export\s+MACRO_PLACE_HALO\s*=\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"{config_path}: no MACRO_PLACE_HALO")


def read_fixed_height(config_path):
    """Die height in um that the layout settings fix, or None."""
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*export\s+SLICE_DIE_HEIGHT\s*=\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", SRAM + ".lef")
    sram_width, sram_height = read_macro_size(sram_lef, SRAM)
    with open(args.netlist) as netlist:
        sram_count = len(re.findall(rf"^\s*{SRAM}\s", netlist.read(), re.M))
    if sram_count != SRAM_COUNT:
        raise SystemExit(f"{args.netlist}: {sram_count} instances of {SRAM}, expected {SRAM_COUNT}")

    # Both SRAMs side by side against the top edge, their pins facing down
    # into the interpolators they serve. The core is as wide as the two with
    # their keep-outs and the channel between them, and as tall as the
    # starting utilization then asks.
    halo = read_halo(args.config)
    cell_area, macro_area = read_cell_area(args.cells)
    core_target = (cell_area + macro_area) / UTILIZATION
    sram1_offset = snap(sram_width + 2 * halo + SRAM_CHANNEL, SITE_WIDTH, up=True)
    core_width = snap(sram1_offset + sram_width, SITE_WIDTH, up=True)
    core_height = snap(core_target / core_width, ROW_HEIGHT, up=True)
    # A speed grade keeps the outline of the release that it replaces: the
    # height is then fixed, and the utilization follows from it
    fixed_height = read_fixed_height(args.config)
    if fixed_height is not None:
        core_height = snap(fixed_height - 2 * MARGIN_Y, ROW_HEIGHT)
    core_x = MARGIN_X
    core_y = MARGIN_Y
    die_width = snap(core_x + core_width + MARGIN_X, TRACK_X, up=True)
    die_height = snap(core_y + core_height + MARGIN_Y, TRACK_Y, up=True)
    if fixed_height is not None and die_height != fixed_height:
        raise SystemExit(f"die height {die_height} um, not the fixed {fixed_height} um")
    core_top = round(core_y + core_height, 3)
    core_right = round(core_x + core_width, 3)

    # SRAM 0 (elements 0 to 2) at the left, SRAM 1 (elements 3 to 5) at the
    # right, both R0 and flush with the core's top and side edges
    sram_y = round(core_y + snap(core_height - sram_height, ROW_HEIGHT), 3)
    sram0_x = core_x
    sram1_x = round(core_x + sram1_offset, 3)

    utilization = (cell_area + macro_area) / (core_width * core_height)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as make:
        make.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        make.write(f"export CORE_AREA = {core_x} {core_y} {core_right} {core_top}\n")

    with open(os.path.join(args.out, "geometry.tcl"), "w") as tcl:
        tcl.write(f"# cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, "
                  f"core {core_width} x {core_height} um, utilization {100 * utilization:.1f}%\n")
        tcl.write(f"set sram_master {SRAM}\n")
        tcl.write("# SRAM slots in the order of the instances' names: SRAM 0, then SRAM 1\n")
        tcl.write(f"set sram_slots {{{{{sram0_x} {sram_y} R0}} {{{sram1_x} {sram_y} R0}}}}\n")
        tcl.write(f"set pin_step {round(PIN_STEP_TRACKS * TRACK_X, 3)}\n")
        tcl.write(f"set pin_group_gap {round(PIN_GROUP_GAP_TRACKS * TRACK_X, 3)}\n")
        tcl.write(f"set pin_right_end {snap(die_width - PIN_CORNER_OFFSET, TRACK_X)}\n")

    print(f"cell area {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_width} x {core_height} um, die {die_width} x {die_height} um, "
          f"utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
