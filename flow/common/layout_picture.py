#!/usr/bin/env python3
# Picture of a routed layout, with named instance groups outlined

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BACKGROUND = "#0c0f14"
PLATE = "#000000"
TITLE_COLOR = "#ffffff"
MACRO_COLOR = "#d0d0d0"

# Kit layers, bottom up (name, layer, datatype, colour, dither pattern)
METALS = [
    ("Metal2", 10, 0, "#c04848", 0),
    ("Metal3", 30, 0, "#48b048", 0),
    ("Metal4", 50, 0, "#c89030", 0),
    ("Metal5", 67, 0, "#3890c8", 0),
    ("TopMetal1", 126, 0, "#909090", 1),
    ("TopMetal2", 134, 0, "#b0a070", 1),
]
PR_BOUNDARY = (189, 4)

GROUP_COLORS = [
    "#ff5050", "#ffb020", "#50ff50", "#30d0ff", "#ff60ff", "#ffff50",
    "#9090ff", "#ff8c40", "#40ffc0", "#e8e8e8", "#b0ff40", "#ffa0c8",
]

# Layer numbers above anything the kit uses
OVERLAY_LAYER = 1000

# Sizes in pixels of the picture, turned into microns at its scale
LABEL_PIXELS = 20
SMALLEST_LABEL_PIXELS = 12
TITLE_PIXELS = 22
OUTLINE_PIXELS = 3
MACRO_OUTLINE_PIXELS = 1.5

# Every standard cell is one row high, far below this
MACRO_MIN_SIZE = 20.0

# Each pixel is drawn from 3 x 3 samples, so a wire much narrower than a
# pixel comes out faint instead of filling it
OVERSAMPLING = 3


def fail(message):
    sys.exit(f"layout_picture: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a routed layout as a PNG picture.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="top cell in the GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels")
    parser.add_argument("--title", default="", help="caption drawn in the lower left corner")
    parser.add_argument("--label", action="append", default=[], metavar="NAME=REGEX",
                        help="outline the instances whose whole unescaped DEF name matches REGEX "
                             "and write NAME over them (repeatable)")
    arguments = parser.parse_args()
    if arguments.width < 100:
        fail(f"width {arguments.width} is too small")

    groups = []
    for entry in arguments.label:
        name, separator, pattern = entry.partition("=")
        if not separator or not name or not pattern:
            fail(f"--label {entry!r} is not NAME=REGEX")
        try:
            groups.append((name, re.compile(pattern)))
        except re.error as error:
            fail(f"--label {name}: bad regex '{pattern}': {error}")
    return arguments, groups


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read DEF {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"DEF {path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = 1.0 / int(units.group(1))

    # Die outline
    die_box = db.DBox()
    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1)):
        die_box += db.DPoint(int(x) * scale, int(y) * scale)
    if die_box.empty() or die_box.width() <= 0 or die_box.height() <= 0:
        fail(f"DEF {path} has no usable DIEAREA")

    # Placed components
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    components = []
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        where = placement.search(statement)
        if not head or not where:
            continue
        name = re.sub(r"\\(.)", r"\1", head.group(1))
        components.append((name, head.group(2), int(where.group(1)) * scale,
                           int(where.group(2)) * scale, where.group(3)))
    if not components:
        fail(f"DEF {path} has no placed components")
    return die_box, components


def master_size(layout, master):
    cell = layout.cell(master)
    if cell is None:
        return None
    box = cell.dbbox_per_layer(layout.layer(*PR_BOUNDARY))
    if box.empty():
        box = cell.dbbox()
    return box.width(), box.height()


def group_boxes(layout, components, groups):
    sizes = {}
    result = []
    for name, pattern in groups:
        boxes = []
        for instance, master, x, y, orientation in components:
            if not pattern.fullmatch(instance):
                continue
            if master not in sizes:
                sizes[master] = master_size(layout, master)
            if sizes[master] is None:
                fail(f"cell {master} of instance {instance} is not in the GDS")
            width, height = sizes[master]
            # The DEF location is the lower left corner of the turned outline
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append(db.DBox(x, y, x + width, y + height))
        if not boxes:
            fail(f"--label {name}: no placed instance matches '{pattern.pattern}'")
        result.append((name, boxes))
    return result


def macro_boxes(layout, top):
    boundary = layout.find_layer(*PR_BOUNDARY)
    if boundary is None:
        return []
    boxes = []
    shapes = db.RecursiveShapeIterator(layout, top, boundary)
    shapes.min_depth = 1
    while not shapes.at_end():
        box = shapes.shape().dbbox().transformed(shapes.dtrans())
        if box.width() >= MACRO_MIN_SIZE and box.height() >= MACRO_MIN_SIZE:
            boxes.append(box)
        shapes.next()
    return boxes


class Overlay:
    """Text, plates and outlines drawn as shapes on extra layers of the top cell."""

    def __init__(self, layout, top, die_box, microns_per_pixel):
        self.layout = layout
        self.top = top
        self.die_box = die_box
        self.microns_per_pixel = microns_per_pixel
        self.generator = db.TextGenerator.default_generator()
        self.plate_layer = layout.layer(OVERLAY_LAYER, 0)
        self.plates = []

    def to_region(self, box):
        return db.Region(box.to_itype(self.layout.dbu))

    def outline(self, layer, box, pixels):
        thickness = pixels * self.microns_per_pixel
        ring = self.to_region(box) - self.to_region(box.enlarged(-thickness, -thickness))
        self.top.shapes(layer).insert(ring)

    def text(self, string, pixels):
        height = pixels * self.microns_per_pixel
        bias = 0.03 * height
        return self.generator.text(string, self.layout.dbu, height / self.generator.dheight(), False, bias)

    def fitted_text(self, string, box):
        # Shrink the label to fit a small macro, but keep it readable
        region = self.text(string, LABEL_PIXELS)
        size = region.bbox().to_dtype(self.layout.dbu)
        fit = min(0.9 * box.width() / size.width(), 0.6 * box.height() / size.height())
        if fit < 1:
            region = self.text(string, max(SMALLEST_LABEL_PIXELS, LABEL_PIXELS * fit))
        return region

    def plate_for(self, size, margin, x, y):
        plate = db.DBox(x - margin, y - margin, x + size.width() + margin, y + size.height() + margin)
        # Keep the plate on the die
        dx = max(0, self.die_box.left - plate.left) - max(0, plate.right - self.die_box.right)
        dy = max(0, self.die_box.bottom - plate.bottom) - max(0, plate.top - self.die_box.top)
        return plate.moved(dx, dy)

    def place(self, size, margin, within):
        # Spread groups can share a centre, so step up and down from it until
        # the plate is clear of every plate drawn before
        centre = within.center()
        step = size.height() + 2.5 * margin
        candidates = []
        for attempt in range(41):
            offset = ((attempt + 1) // 2) * step * (1 if attempt % 2 else -1)
            candidates.append(self.plate_for(size, margin, centre.x - size.width() / 2,
                                             centre.y - size.height() / 2 + offset))
        for plate in candidates:
            if plate.overlaps(within) and not any(plate.overlaps(other) for other in self.plates):
                return plate
        return candidates[0]

    def label(self, layer, region, within=None):
        dbu = self.layout.dbu
        size = region.bbox().to_dtype(dbu)
        margin = 0.25 * size.height()
        if within is None:
            plate = size.enlarged(margin, margin)
        else:
            plate = self.place(size, margin, within)
        self.plates.append(plate)
        self.top.shapes(self.plate_layer).insert(plate)

        shift = plate.p1 + db.DVector(margin, margin) - size.p1
        self.top.shapes(layer).insert(region.moved(round(shift.x / dbu), round(shift.y / dbu)))


def main():
    arguments, groups = parse_arguments()
    for path in (arguments.gds, arguments.def_file):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    die_box, components = read_def(arguments.def_file)

    # The reader guesses the format from the content, so a DEF given as the
    # GDS would load without complaint; check for the GDS header record
    try:
        with open(arguments.gds, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        fail(f"cannot read GDS {arguments.gds}: {error}")
    if header != b"\x00\x06\x00\x02":
        fail(f"{arguments.gds} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read GDS {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"GDS {arguments.gds} has no cell {arguments.top}")
    if not top.dbbox().overlaps(die_box):
        fail(f"cell {arguments.top} lies outside the DEF die {die_box}")
    metals = [(layout.find_layer(number, datatype), color, dither)
              for _, number, datatype, color, dither in METALS]
    metals = [entry for entry in metals if entry[0] is not None]
    if not metals:
        fail(f"GDS {arguments.gds} holds none of the metal layers")

    grouped = group_boxes(layout, components, groups)

    width = arguments.width
    height = max(1, round(width * die_box.height() / die_box.width()))
    overlay = Overlay(layout, top, die_box, die_box.width() / width)

    # Macro outlines
    macro_layer = layout.layer(OVERLAY_LAYER + 1, 0)
    for box in macro_boxes(layout, top):
        overlay.outline(macro_layer, box, MACRO_OUTLINE_PIXELS)

    # Title in the lower left corner
    title_layer = layout.layer(OVERLAY_LAYER + 2, 0)
    if arguments.title:
        region = overlay.text(arguments.title, TITLE_PIXELS)
        margin = 0.5 * TITLE_PIXELS * overlay.microns_per_pixel
        corner = die_box.p1 + db.DVector(margin, margin) - region.bbox().to_dtype(layout.dbu).p1
        overlay.label(title_layer, region.moved(round(corner.x / layout.dbu), round(corner.y / layout.dbu)))

    # Groups
    group_layers = []
    for index, (name, boxes) in enumerate(grouped):
        bound = db.DBox()
        for box in boxes:
            bound += box
        outline_layer = layout.layer(OVERLAY_LAYER + 10 + index, 0)
        cell_layer = layout.layer(OVERLAY_LAYER + 10 + index, 1)
        overlay.outline(outline_layer, bound, OUTLINE_PIXELS)
        # A group of many small cells is shown by filling each of them
        if len(boxes) > 1:
            cells = db.Region()
            for box in boxes:
                cells.insert(box.to_itype(layout.dbu))
            top.shapes(cell_layer).insert(cells.merged())
        overlay.label(outline_layer, overlay.fitted_text(name, bound), bound)
        group_layers.append((outline_layer, cell_layer, GROUP_COLORS[index % len(GROUP_COLORS)]))

    # View
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.active_cellview().cell = top
    view.max_hier()

    def show(layer, color, dither=0):
        info = layout.get_info(layer)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    # Each layer in the list is drawn over the ones before it
    for layer, color, dither in metals:
        show(layer, color, dither)
    show(macro_layer, MACRO_COLOR)
    for outline_layer, cell_layer, color in group_layers:
        show(cell_layer, color)
    show(overlay.plate_layer, PLATE)
    for outline_layer, cell_layer, color in group_layers:
        show(outline_layer, color)
    show(title_layer, TITLE_COLOR)

    # Render
    try:
        pixels = view.get_pixels_with_options(width, height, 1, OVERSAMPLING, 0, die_box)
    except RuntimeError as error:
        fail(f"rendering failed: {error}")
    if pixels.width() != width or pixels.height() != height:
        fail(f"rendering gave {pixels.width()} x {pixels.height()} pixels instead of {width} x {height}")

    # Write through a temporary file so a failed write leaves no picture
    partial = f"{arguments.out}.partial"
    try:
        pixels.write_png(partial)
        os.replace(partial, arguments.out)
    except (OSError, RuntimeError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        fail(f"cannot write {arguments.out}: {error}")


if __name__ == "__main__":
    main()
