#!/usr/bin/env python3
# Picture of a routed layout, with instance groups and pins outlined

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
    "#9090ff", "#ff8c40", "#40ffc0", "#d0b090", "#b0ff40", "#ffa0c8",
    "#c080ff", "#60a0ff",
]
MARK_COLOR = "#ffffff"

# Layer numbers above anything the kit uses
OVERLAY_LAYER = 1000

# Sizes in pixels of the picture, turned into microns at its scale
LABEL_PIXELS = 20
SMALLEST_LABEL_PIXELS = 12
TITLE_PIXELS = 22
OUTLINE_PIXELS = 3
MARK_OUTLINE_PIXELS = 5
MACRO_OUTLINE_PIXELS = 1.5

# A group of a few small cells or pins is outlined at least this wide, so
# that it can be found
SMALLEST_OUTLINE_PIXELS = 24

# Every standard cell is one row high, far below this
MACRO_MIN_SIZE = 20.0

# Cells at which a fan-in stops: registers, latches and clock gates by their
# clock pin, and every block
CLOCK_PINS = ("CLK", "GATE")
# The data input of a register, where a fan-in starts
DATA_PIN = "D"

# DEF orientation as rotation in quarter turns and mirroring
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}

# Each pixel is drawn from 3 x 3 samples, so a wire much narrower than a
# pixel comes out faint instead of filling it
OVERSAMPLING = 3


def fail(message):
    sys.exit(f"layout_picture: {message}")


def tagged(kind):
    return lambda value: (kind, value)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a routed layout as a PNG picture.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEF files, for the pin directions of --fan-in")
    parser.add_argument("--top", required=True, help="top cell in the GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, required=True, help="picture width in pixels")
    parser.add_argument("--title", default="", help="caption drawn in the lower left corner")
    # Every group option adds to one list, so that the groups keep the order
    # of the command line; groups of the same NAME are drawn as one
    parser.set_defaults(groups=[])
    parser.add_argument("--label", dest="groups", action="append", type=tagged("label"), metavar="NAME=REGEX",
                        help="outline the instances whose whole unescaped DEF name matches REGEX "
                             "and write NAME over them (repeatable)")
    parser.add_argument("--fan-in", dest="groups", action="append", type=tagged("fan-in"), metavar="NAME=REGEX",
                        help="outline the logic in front of the data inputs of the instances that REGEX "
                             "matches, back to the registers, blocks and ports before it (repeatable)")
    parser.add_argument("--pins", dest="groups", action="append", type=tagged("pins"), metavar="NAME=REGEX",
                        help="outline the block pins whose whole name matches REGEX (repeatable)")
    parser.add_argument("--mark", dest="groups", action="append", type=tagged("mark"), metavar="NAME=FILE",
                        help="box the instances listed in FILE, one name a line, in white over "
                             "everything else (repeatable)")
    arguments = parser.parse_args()
    if arguments.width < 100:
        fail(f"width {arguments.width} is too small")

    groups = []
    for kind, entry in arguments.groups:
        name, separator, value = entry.partition("=")
        if not separator or not name or not value:
            fail(f"--{kind} {entry!r} is not NAME=" + ("FILE" if kind == "mark" else "REGEX"))
        if kind == "mark":
            groups.append((kind, name, value))
            continue
        try:
            groups.append((kind, name, re.compile(value)))
        except re.error as error:
            fail(f"--{kind} {name}: bad regex '{value}': {error}")
    if any(kind == "fan-in" for kind, _, _ in groups) and not arguments.lef:
        fail("--fan-in needs the cells' LEF files (--lef)")
    return arguments, groups


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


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
        components.append((unescape(head.group(1)), head.group(2), int(where.group(1)) * scale,
                           int(where.group(2)) * scale, where.group(3)))
    if not components:
        fail(f"DEF {path} has no placed components")
    return text, scale, die_box, components


def read_pins(text, scale):
    """Name and box of every placed block pin"""
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        return []
    pins = []
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not head or not shape or not where:
            continue
        rotation, mirror = ORIENTATIONS.get(where.group(3), (0, False))
        place = db.DTrans(rotation, mirror, int(where.group(1)) * scale, int(where.group(2)) * scale)
        box = db.DBox(*(int(value) * scale for value in shape.groups())).transformed(place)
        pins.append((unescape(head.group(1)), box))
    return pins


def read_nets(text):
    """Net of each instance pin. A block pin drives no instance pin, so a
    fan-in ends there."""
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        fail("DEF has no NETS section")
    pin_net = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
        if not head:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)):
            if instance != "PIN":
                pin_net[(unescape(instance), unescape(pin))] = head.group(1)
    return pin_net


def read_lef(paths):
    """Pin directions of every macro, and whether it is a block"""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read LEF {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                masters[macro] = {"pins": {}, "block": False}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not masters:
        fail(f"no macro in the LEF files {' '.join(paths)}")
    return masters


def fan_in(starts, components, masters, pin_net):
    """Instances of the logic in front of the starts' data inputs"""
    master_of = {instance: master for instance, master, *_ in components}

    def pins_of(instance, direction):
        master = master_of[instance]
        if master not in masters:
            fail(f"cell {master} of instance {instance} is not in the LEF files")
        return [pin for pin, way in masters[master]["pins"].items() if way == direction]

    def stops_at(instance):
        master = masters.get(master_of[instance])
        return master is None or master["block"] or any(pin in master["pins"] for pin in CLOCK_PINS)

    drivers = {}
    for (instance, pin), net in pin_net.items():
        if instance in master_of and pin in pins_of(instance, "OUTPUT"):
            drivers[net] = instance

    waiting = []
    for instance in starts:
        if stops_at(instance):
            if DATA_PIN not in pins_of(instance, "INPUT"):
                fail(f"instance {instance} has no data input {DATA_PIN}")
            waiting.append((instance, DATA_PIN))
        else:
            waiting += [(instance, pin) for pin in pins_of(instance, "INPUT")]

    seen = set(starts)
    logic = set()
    while waiting:
        net = pin_net.get(waiting.pop())
        driver = drivers.get(net)
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        if stops_at(driver):
            continue
        logic.add(driver)
        waiting += [(driver, pin) for pin in pins_of(driver, "INPUT")]
    return logic


def master_size(layout, master):
    cell = layout.cell(master)
    if cell is None:
        return None
    box = cell.dbbox_per_layer(layout.layer(*PR_BOUNDARY))
    if box.empty():
        box = cell.dbbox()
    return box.width(), box.height()


def listed_instances(name, path, components):
    try:
        listed = [line.strip() for line in open(path) if line.strip()]
    except (OSError, UnicodeDecodeError) as error:
        fail(f"--mark {name}: cannot read {path}: {error}")
    if not listed:
        fail(f"--mark {name}: {path} lists no instance")
    placed = {instance for instance, *_ in components}
    missing = [instance for instance in listed if unescape(instance) not in placed]
    if missing:
        fail(f"--mark {name}: {len(missing)} listed instances are not placed in the DEF, "
             f"the first {missing[0]}")
    return {unescape(instance) for instance in listed}


def group_boxes(layout, arguments, groups, text, scale, components):
    """Boxes and kind of each group by name, in the order of the command line"""
    sizes = {}
    pins = read_pins(text, scale)
    pin_net = None
    masters = None
    result = {}
    for kind, name, value in groups:
        if kind == "pins":
            boxes = [box for pin, box in pins if value.fullmatch(pin)]
            if not boxes:
                fail(f"--pins {name}: no placed pin matches '{value.pattern}'")
            result.setdefault(name, ([], kind))[0].extend(boxes)
            continue

        if kind == "label":
            chosen = {instance for instance, *_ in components if value.fullmatch(instance)}
            if not chosen:
                fail(f"--label {name}: no placed instance matches '{value.pattern}'")
        elif kind == "mark":
            chosen = listed_instances(name, value, components)
        else:
            if pin_net is None:
                pin_net = read_nets(text)
                masters = read_lef(arguments.lef)
            starts = [instance for instance, *_ in components if value.fullmatch(instance)]
            if not starts:
                fail(f"--fan-in {name}: no placed instance matches '{value.pattern}'")
            chosen = fan_in(starts, components, masters, pin_net)
            if not chosen:
                fail(f"--fan-in {name}: no logic in front of the {len(starts)} instances")
            print(f"{name}: {len(chosen)} cells in front of {len(starts)} instances")

        boxes = []
        for instance, master, x, y, orientation in components:
            if instance not in chosen:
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
        result.setdefault(name, ([], kind))[0].extend(boxes)
    return [(name, boxes, kind) for name, (boxes, kind) in result.items()]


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


def outline_box(boxes):
    # The outline of a large group holds the middle 90% of its cells each
    # way, so that a few cells placed far off do not stretch it across the
    # picture. Every cell is still filled.
    if len(boxes) < 20:
        bound = db.DBox()
        for box in boxes:
            bound += box
        return bound
    cut = len(boxes) // 20
    lefts = sorted(box.left for box in boxes)
    bottoms = sorted(box.bottom for box in boxes)
    rights = sorted(box.right for box in boxes)
    tops = sorted(box.top for box in boxes)
    return db.DBox(lefts[cut], bottoms[cut], rights[-1 - cut], tops[-1 - cut])


def beside(bound, overlay):
    # The label of a mark or of pins goes just above the box, so that what
    # it names stays in view
    height = LABEL_PIXELS * overlay.microns_per_pixel
    return db.DBox(bound.left, bound.top + 0.5 * height, bound.right, bound.top + 2.0 * height)


def main():
    arguments, groups = parse_arguments()
    for path in (arguments.gds, arguments.def_file):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    text, scale, die_box, components = read_def(arguments.def_file)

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

    grouped = group_boxes(layout, arguments, groups, text, scale, components)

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

    # Groups. The marks are labelled first and no other label may cover
    # them, and they are drawn over every other group.
    smallest = SMALLEST_OUTLINE_PIXELS * overlay.microns_per_pixel
    bounds = []
    for _, boxes, _ in grouped:
        bound = outline_box(boxes)
        bounds.append(bound.enlarged(max(0, (smallest - bound.width()) / 2),
                                     max(0, (smallest - bound.height()) / 2)))
    overlay.plates += [bound for bound, (_, _, kind) in zip(bounds, grouped) if kind == "mark"]

    colors = iter(GROUP_COLORS * len(grouped))
    group_colors = [MARK_COLOR if kind == "mark" else next(colors) for _, _, kind in grouped]
    order = sorted(range(len(grouped)), key=lambda index: grouped[index][2] != "mark")
    group_layers = {}
    for index in order:
        name, boxes, kind = grouped[index]
        bound = bounds[index]
        outline_layer = layout.layer(OVERLAY_LAYER + 10 + index, 0)
        cell_layer = layout.layer(OVERLAY_LAYER + 10 + index, 1)
        overlay.outline(outline_layer, bound, MARK_OUTLINE_PIXELS if kind == "mark" else OUTLINE_PIXELS)
        # A group of many small cells is shown by filling each of them
        if len(boxes) > 1:
            cells = db.Region()
            for box in boxes:
                cells.insert(box.to_itype(layout.dbu))
            top.shapes(cell_layer).insert(cells.merged())
        if kind in ("mark", "pins"):
            overlay.label(outline_layer, overlay.text(name, LABEL_PIXELS), beside(bound, overlay))
        elif len(boxes) == 1:
            overlay.label(outline_layer, overlay.fitted_text(name, bound), bound)
        else:
            overlay.label(outline_layer, overlay.text(name, LABEL_PIXELS), bound)
        group_layers[index] = (outline_layer, cell_layer, group_colors[index])
    group_layers = [group_layers[index] for index in sorted(order, key=lambda index: grouped[index][2] == "mark")]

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
