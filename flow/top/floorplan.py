#!/usr/bin/env python3
"""Top-level outline and macro slots from the slice's size and the top's cell area."""

import argparse
import math
import os
import re

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

DELAY_SRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"
TABLE_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SLICE = "dbf_slice"

# Core inside the die, on the site and row grid
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT

# Channel between the two slices of a pair, at most 30 um
CHANNEL = 62 * SITE_WIDTH

# Room between a slice's spine edge and the SRAM row that it faces
SLICE_TO_SRAM = 3 * ROW_HEIGHT

# Delay SRAMs per row, and of them east of the gap in the north row (behind
# the table SRAM) and in the south row, unless the layout settings give
# ROW_SRAMS and EAST_SRAMS. The gap under the slice channel carries the
# slice buses into the logic band, so it spans every slice pin and a
# keep-out either side.
ROW_SRAMS = 3
EAST_SRAMS = (1, 0)
SRAM_SPACING = 7 * SITE_WIDTH

# Strip above the north slices for the APB pins at the channel mouth
APB_MARGIN = 6 * ROW_HEIGHT

# Synthesized cells over the free area of the spine. Scan flops, the tree
# and repair add some 25 to 35% later.
START_UTILIZATION = 0.45

# Table SRAM slots: "row" in the north row just east of the gap, beside the
# generator, so that the band stays whole; "band" in the middle of the
# band's east half, as the eight-element floorplan had it
TABLE_SLOTS = ("row", "band")

# Least band height. It carries the buses between the ports, the SRAM rows
# and the slices, and holds each delay line's logic in front of its SRAM.
# With 40 rows the global route ran some 200 tracks over its reserves along
# the band.
BAND_MIN = 55 * ROW_HEIGHT

# Least logic above and below a table SRAM in the band
TABLE_CLEARANCE = 60.0

# West and east pins one every four tracks on Metal3, APB pins two tracks
# apart on alternating Metal2 and Metal4
SIDE_PIN_STEP = 4 * TRACK_Y
TOP_PIN_STEP = 2 * TRACK_X


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


def read_sizes(lef_paths):
    """SIZE of every MACRO in the given LEF files."""
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_lowest_pin(lef_path, name):
    """Lowest x of the signal pins on the macro's bottom edge."""
    with open(lef_path) as lef:
        text = lef.read()
    body = re.search(rf"^MACRO {name}\b(.*?)^END {name}", text, re.S | re.M).group(1)
    xs = [float(x) for x in re.findall(r"USE SIGNAL ;(?:\s+ANTENNA[^;]*;)*\s+PORT\s+LAYER \w+ ;\s+RECT\s+([\d.]+) 0 ", body)]
    if not xs:
        raise SystemExit(f"{lef_path}: no pins of {name} on its bottom edge")
    return min(xs)


def read_halo(config_path):
    """Macro keep-out in um, from the layout settings."""
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*export\s+MACRO_PLACE_HALO\s*=\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"{config_path}: no MACRO_PLACE_HALO")


def read_setting(config_path, name):
    """Value of an exported setting, or None."""
    with open(config_path) as config:
        for line in config:
            match = re.match(rf"\s*export\s+{name}\s*=\s*(.*?)\s*$", line)
            if match:
                return match.group(1)
    return None


def read_instances(netlist_path):
    """Master of every instance in a flat structural netlist."""
    masters = []
    with open(netlist_path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized top netlist")
    parser.add_argument("--slice-lef", required=True, help="abstract of the hardened slice")
    parser.add_argument("--cell-lef", required=True, help="standard cell LEF")
    parser.add_argument("--sram-lef", required=True, nargs="+", help="LEF of each spine SRAM")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--table-slot", choices=TABLE_SLOTS, default=TABLE_SLOTS[0], help="where the table SRAM goes")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    halo = read_halo(args.config)
    row_srams = int(read_setting(args.config, "ROW_SRAMS") or ROW_SRAMS)
    east = read_setting(args.config, "EAST_SRAMS")
    north_east, south_east = tuple(int(count) for count in east.split()) if east else EAST_SRAMS
    if not (0 <= north_east <= row_srams and 0 <= south_east <= row_srams):
        raise SystemExit(f"EAST_SRAMS {north_east} {south_east} with {row_srams} SRAMs a row")
    sizes = read_sizes([args.slice_lef, args.cell_lef] + args.sram_lef)
    slice_width, slice_height = sizes[SLICE]
    sram_width, sram_height = sizes[DELAY_SRAM]
    table_width, table_height = sizes[TABLE_SRAM]

    masters = read_instances(args.netlist)
    counts = {name: masters.count(name) for name in (SLICE, DELAY_SRAM, TABLE_SRAM)}
    if counts != {SLICE: 4, DELAY_SRAM: 2 * row_srams, TABLE_SRAM: 1}:
        raise SystemExit(f"{args.netlist}: unexpected macro counts {counts}")
    unknown = sorted({name for name in masters if name not in sizes})
    if unknown:
        raise SystemExit(f"{args.netlist}: no LEF size for {', '.join(unknown)}")
    cell_area = sum(sizes[name][0] * sizes[name][1] for name in masters
                    if name not in (SLICE, DELAY_SRAM, TABLE_SRAM))

    # Half the core from the channel's centre: a slice and half the channel,
    # or a side of the SRAM rows and half the row gap, whichever is wider.
    # The gap reaches from the channel past the farthest slice pin and a
    # keep-out.
    pin_reach = round(slice_width - read_lowest_pin(args.slice_lef, SLICE), 3)
    gap_half = CHANNEL / 2 + pin_reach + halo
    west_most = row_srams - min(north_east, south_east)
    rows_half = max(west_most * sram_width + (west_most - 1) * SRAM_SPACING,
                    table_width + north_east * (SRAM_SPACING + sram_width),
                    south_east * sram_width + (south_east - 1) * SRAM_SPACING)
    half_width = max(slice_width + CHANNEL / 2, rows_half + gap_half)
    core_width = snap(2 * half_width, 2 * SITE_WIDTH, up=True)
    core_x = round(MARGIN_X, 3)
    core_right = round(core_x + core_width, 3)
    centre_x = round(core_x + core_width / 2, 3)

    # The SRAMs close round the gap, because each delay line sends four
    # beams' samples to the slices there. North row: the first elements
    # west of the gap, then east of it the table SRAM beside the generator,
    # whose buses to the slices are the widest, and the rest. South row: at
    # six elements all three west of the gap, so that the rows under the
    # generator stay free for its logic and for the buses that pass the
    # table; E8's last element starts the row east of the gap.
    gap_low = snap(centre_x - gap_half, SITE_WIDTH)
    gap_high = snap(centre_x + gap_half, SITE_WIDTH, up=True)
    sram_step = sram_width + SRAM_SPACING
    table_x = gap_high

    def west_columns(count):
        return [snap(gap_low - sram_width - k * sram_step, SITE_WIDTH) for k in reversed(range(count))]

    def east_columns(start, count):
        return [snap(start + k * sram_step, SITE_WIDTH, up=True) for k in range(count)]

    north_columns = west_columns(row_srams - north_east) + \
        east_columns(table_x + table_width + SRAM_SPACING, north_east)
    south_columns = west_columns(row_srams - south_east) + east_columns(gap_high, south_east)
    columns = north_columns + south_columns
    if min(columns) < core_x or max(columns) + sram_width > core_right:
        raise SystemExit(f"the SRAM rows are wider than the core ({core_width} um)")
    row_gap = round(gap_high - gap_low, 3)

    # Logic band between the SRAM rows, tall enough for the cells at the
    # starting utilization. The rest of the SRAM rows and the strips between
    # slices and SRAMs are free area too; macros and their keep-outs are not.
    needed = cell_area / START_UTILIZATION
    row_depth = sram_height + SLICE_TO_SRAM
    row_free_area = 2 * (core_width - row_srams * (sram_width + 2 * halo)) * row_depth
    table_area = (table_width + 2 * halo) * (table_height + 2 * halo)
    if args.table_slot == "row":
        row_free_area -= table_area
        band = max((needed - row_free_area) / core_width, BAND_MIN)
    else:
        band = max((needed - row_free_area + table_area) / core_width, table_height + 2 * (TABLE_CLEARANCE + halo))
    band = snap(band, ROW_HEIGHT, up=True)

    # Rows from the bottom: south slices, south SRAM row, band, north SRAM
    # row, north slices, APB strip
    core_y = round(MARGIN_Y, 3)
    south_slice_y = core_y
    south_sram_y = round(south_slice_y + snap(slice_height + SLICE_TO_SRAM, ROW_HEIGHT, up=True), 3)
    band_bottom = round(south_sram_y + snap(sram_height, ROW_HEIGHT, up=True), 3)
    band_top = round(band_bottom + band, 3)
    north_sram_y = band_top
    north_slice_y = round(north_sram_y + snap(sram_height + SLICE_TO_SRAM, ROW_HEIGHT, up=True), 3)
    core_top = round(north_slice_y + snap(slice_height + APB_MARGIN, ROW_HEIGHT, up=True), 3)
    die_width = round(core_right + MARGIN_X, 3)
    die_height = round(core_top + MARGIN_Y, 3)

    west_slice_x = snap(centre_x - CHANNEL / 2 - slice_width, SITE_WIDTH)
    east_slice_x = snap(centre_x + CHANNEL / 2, SITE_WIDTH, up=True)
    channel = round(east_slice_x - west_slice_x - slice_width, 3)
    if channel > 30.0:
        raise SystemExit(f"channel of {channel} um between slices")

    # Every slice pin must lie over the row gap, so that the slice buses
    # drop straight into the band
    if west_slice_x + slice_width - pin_reach < gap_low or east_slice_x + pin_reach > gap_high:
        raise SystemExit(f"slice pins reach past the row gap ({gap_low} to {gap_high} um)")

    # Where the SRAM pair is wider than a slice, strips beside the slices get
    # no rows, since the grid has no TopMetal1 there to reach their rails
    strips = []
    if west_slice_x > core_x:
        for low in (south_slice_y, north_slice_y):
            high = round(low + slice_height, 3)
            strips.append((core_x, low, west_slice_x, high))
            strips.append((round(east_slice_x + slice_width, 3), low, core_right, high))

    # Table SRAM, pins down into the band. In the row it is flush with the
    # tops of the delay SRAMs, so that no cell sits behind it and its pins
    # look into a bay of the band.
    if args.table_slot == "row":
        table_y = round(north_sram_y + snap(sram_height - table_height, ROW_HEIGHT), 3)
    else:
        table_x = snap(centre_x + (core_right - centre_x - table_width) / 2, SITE_WIDTH)
        table_y = round(band_bottom + snap((band - table_height) / 2, ROW_HEIGHT), 3)
    east_pin_y = round((band_bottom + band_top) / 2, 3)

    spine_height = round(north_slice_y - south_sram_y, 3)
    free_area = core_width * band + row_free_area - (table_area if args.table_slot == "band" else 0)
    utilization = cell_area / free_area

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as make:
        make.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        make.write(f"export CORE_AREA = {core_x} {core_y} {core_right} {core_top}\n")

    # Slices: u_slice0 north-west, 1 north-east, 2 south-west, 3 south-east,
    # each turned so that its pin edge faces the spine and its clock pin the
    # die centre. Delay SRAMs: the first half of the elements in the north
    # row, the rest in the south row, west to east.
    slice_slots = [
        (west_slice_x, north_slice_y, "R0"),
        (east_slice_x, north_slice_y, "MY"),
        (west_slice_x, south_slice_y, "MX"),
        (east_slice_x, south_slice_y, "R180"),
    ]
    delay_slots = [(x, north_sram_y, "R0") for x in north_columns] + \
                  [(x, south_sram_y, "MX") for x in south_columns]

    def slots(entries):
        return " ".join(f"{{{x} {y} {orientation}}}" for x, y, orientation in entries)

    def boxes(entries):
        return " ".join("{" + " ".join(str(value) for value in box) + "}" for box in entries)

    with open(os.path.join(args.out, "geometry.tcl"), "w") as tcl:
        tcl.write(f"# cell area {cell_area:.0f} um2 at {100 * utilization:.1f}% of the spine's free area; "
                  f"die {die_width} x {die_height} um, spine {core_width} x {spine_height} um, "
                  f"band {band} um, row gap {row_gap} um, channel {channel} um, "
                  f"table {args.table_slot}\n")
        tcl.write(f"set slice_master {SLICE}\n")
        tcl.write(f"set slice_slots {{{slots(slice_slots)}}}\n")
        tcl.write(f"set delay_master {DELAY_SRAM}\n")
        tcl.write(f"set delay_slots {{{slots(delay_slots)}}}\n")
        tcl.write(f"set table_master {TABLE_SRAM}\n")
        tcl.write(f"set table_slot {{{table_x} {table_y} R0}}\n")
        channel_x = round(west_slice_x + slice_width, 3)
        channels = [(channel_x, north_slice_y, east_slice_x, core_top),
                    (channel_x, south_slice_y, east_slice_x, round(south_slice_y + slice_height, 3))]
        tcl.write(f"set channel_boxes {{{boxes(channels)}}}\n")
        tcl.write(f"set strip_boxes {{{boxes(strips)}}}\n")
        tcl.write(f"set band_box {{{core_x} {band_bottom} {core_right} {band_top}}}\n")
        tcl.write(f"set centre_x {centre_x}\n")
        tcl.write(f"set east_pin_y {east_pin_y}\n")
        tcl.write(f"set side_pin_step {round(SIDE_PIN_STEP, 3)}\n")
        tcl.write(f"set top_pin_step {round(TOP_PIN_STEP, 3)}\n")

    print(f"cell area {cell_area:.0f} um2, die {die_width} x {die_height} um, "
          f"spine {core_width} x {spine_height} um (band {band} um, row gap {row_gap} um), "
          f"channel {channel} um, strips {len(strips)}, "
          f"table {args.table_slot} at {table_x} {table_y}, spine utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
