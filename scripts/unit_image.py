#!/usr/bin/env python3
# ============================================================================
# unit_image.py : placed cells coloured by design unit
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from timing_triage import unit_of

# ----------------------------------------------------------------------------
# Classes and colours
# ----------------------------------------------------------------------------

# Legend order: class, legend text, fill colour
CLASSES = [
    ("lanes[0]",   "lanes[0]: lane",            0x08306b),
    ("lanes[1]",   "lanes[1]: lane",            0x6baed6),
    ("lanes[2]",   "lanes[2]: lane",            0x2171b5),
    ("lanes[3]",   "lanes[3]: lane",            0xb3d3ee),
    ("banks[0]",   "banks[0]: row bank",        0x7f2704),
    ("banks[1]",   "banks[1]: row bank",        0xfd8d3c),
    ("banks[2]",   "banks[2]: row bank",        0xd94801),
    ("banks[3]",   "banks[3]: row bank",        0xfdd0a2),
    ("shuffle",    "shuffle: crossbar",         0x8e3fc9),
    ("entry",      "entry: beat entry",         0x2f9e44),
    ("loader",     "loader: x window loader",   0xc7a500),
    ("readout",    "readout: drain",            0x11a3a3),
    ("ring",       "ring: ring node",           0xd6338f),
    ("reset_sync", "reset synchronizers",       0x000000),
    ("ports",      "port buffers, output logic", 0x6b4423),
    ("untraced",   "logic feeding no unit",     0xff0000),
    ("spares",     "spare cells",               0x000000),
    ("clock",      "clock tree buffers",        0x5a5a5a),
    ("physical",   "fill, tap and decap",       0xe2e2e2),
]
CLASS_NAMES = [name for name, _, _ in CLASSES]
UNIT_CLASSES = set(CLASS_NAMES[:CLASS_NAMES.index("ports") + 1])

MACRO_MASTER   = "fakeregfile_128x64"
PHYSICAL       = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_BUFFER   = re.compile(r"^(clkbuf_|clkload)")
PORT_BUFFER    = re.compile(r"^(input\d+|output\d+|scan_out_gate_\d+)$")
SPARE          = re.compile(r"^spare_(\d+)_")

# Test, clock and asynchronous pins say nothing about where logic belongs
SIDE_PINS      = {"SE", "SI", "CLK", "RESETN", "SETN"}

# Pin groups: pattern, label, colour. Each label is centred over its pins,
# or set at the given edge of the die.
PIN_GROUPS = [
    (re.compile(r"^nz_"),                  "nz_valid, nz_ready, nz_data[255:0]",      0x2f9e44, None),
    (re.compile(r"^x_"),                   "x_valid, x_ready, x_data[63:0]",          0xc7a500, None),
    (re.compile(r"^y_"),                   "y_valid, y_ready, y_last, y_data[127:0]", 0x11a3a3, None),
    (re.compile(r"^(clk|rst_n|scan_en)$"), "clk, rst_n, scan_en",                     0xe00000, None),
    (re.compile(r"^ring_(clk|rst_n)$"),    "",                                        0xe00000, None),
    (re.compile(r"^ring_"),                "ring_clk, ring_rst_n, ring_in_*, ring_out_*", 0xd6338f, "right"),
    (re.compile(r"^scan_(in|out)\["),      "scan_in[16:0], scan_out[16:0] (grey)",    0x5a5a5a, "left"),
]


class ImageError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if MACRO_MASTER not in sizes:
        raise ImageError(f"no {MACRO_MASTER} among the LEF files")
    return sizes, outputs


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ImageError(f"no {name} section in the DEF")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ImageError("no DIEAREA in the DEF")
    die = db.Box(*map(int, die.groups()))

    components = {}
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        where = placement.search(statement)
        if words[0] != "-" or not where:
            raise ImageError(f"unplaced or unread component: {statement[:80]}")
        x, y, orient = where.groups()
        components[plain(words[1])] = (words[2], int(x), int(y), orient)

    pins = {}
    for statement in def_section(text, "PINS"):
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        where = placement.search(statement)
        if not where:
            raise ImageError(f"unplaced pin: {statement[:80]}")
        pins[plain(statement.split()[1])] = (int(where.group(1)), int(where.group(2)))

    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in def_section(text, "NETS"):
        head = statement.split("+", 1)[0]
        nets.append([(plain(cell), pin) for cell, pin in connection.findall(head)])
    return die, components, pins, nets


# Routed segments of the named nets, as lists of points
def read_routes(path, names):
    text = Path(path).read_text()
    routes = {}
    for statement in def_section(text, "NETS"):
        words = statement.split()
        if len(words) < 2 or plain(words[1]) not in names:
            continue
        segments = []
        for element in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            if len(points) >= 2:
                segments.append(points)
        routes[plain(words[1])] = segments
    missing = sorted(set(names) - set(routes))
    if missing:
        raise ImageError(f"no routing for {', '.join(missing[:4])}")
    return routes


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def fixed_class(name, master):
    if PHYSICAL.match(master):
        return "physical"
    if SPARE.match(name):
        return "spares"
    if CLOCK_BUFFER.match(name):
        return "clock"
    if PORT_BUFFER.match(name):
        return "ports"
    return unit_of(name)


# Each open cell takes the unit most common among its nearest labelled cells
# along the links, ties going to the first in legend order
def spread(classes, links):
    frontier = [cell for cell, kind in classes.items() if kind in UNIT_CLASSES]
    labelled = 0
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for other in links.get(cell, ()):
                if classes[other] is None:
                    votes[other][classes[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            ranked = sorted(counter.items(), key=lambda item: (-item[1], CLASS_NAMES.index(item[0])))
            classes[cell] = ranked[0][0]
            frontier.append(cell)
        labelled += len(frontier)
    return labelled


def assign_classes(components, nets, outputs):
    classes = {name: fixed_class(name, master) for name, (master, _, _, _) in components.items()}

    # Logic belongs to the registers it feeds: walk back from each register
    # through the drivers of its inputs. What feeds none walks forward.
    upstream = defaultdict(set)
    downstream = defaultdict(set)
    for net in nets:
        drivers = [cell for cell, pin in net
                   if cell in components and pin in outputs[components[cell][0]]]
        loads = [cell for cell, pin in net
                 if cell in components and pin not in outputs[components[cell][0]]
                 and pin not in SIDE_PINS]
        for driver in drivers:
            for load in loads:
                upstream[load].add(driver)
                downstream[driver].add(load)

    backward = spread(classes, upstream)
    forward = spread(classes, downstream)
    for name, kind in classes.items():
        if kind is None:
            classes[name] = "untraced"
    return classes, backward, forward


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def cell_box(master, x, y, orient, sizes):
    if master not in sizes:
        raise ImageError(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def text_shapes(shapes, string, x, y, size, vertical=False, align="center"):
    text = db.Text(string, db.Trans(db.Trans.R90 if vertical else db.Trans.R0, x, y))
    text.size = size
    text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                   "right": db.HAlign.HAlignRight}[align]
    text.valign = db.VAlign.VAlignCenter
    shapes.insert(text)


def draw(die, components, pins, classes, sizes, run, out, width, routes=None, window=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    for index, (name, _, _) in enumerate(CLASSES):
        layers[name] = layout.layer(index + 1, 0)
    macro_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    pin_layers = [layout.layer(110 + index, 0) for index in range(len(PIN_GROUPS))]

    counts = Counter()
    macros = []
    for name, (master, x, y, orient) in components.items():
        box = cell_box(master, x, y, orient, sizes)
        if master == MACRO_MASTER:
            macros.append((name, box))
            continue
        counts[classes[name]] += 1
        top.shapes(layers[classes[name]]).insert(box)
    if len(macros) != 8:
        raise ImageError(f"{len(macros)} register files placed, expected 8")

    # Spare clusters, framed round their cells
    cluster_layer = layout.layer(103, 0)
    clusters = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append(cell_box(master, x, y, orient, sizes))
    for boxes in clusters.values():
        frame = db.Box()
        for box in boxes:
            frame += box
        top.shapes(cluster_layer).insert(db.Path([db.Point(frame.left - 900, frame.bottom - 900),
                                                  db.Point(frame.right + 900, frame.bottom - 900),
                                                  db.Point(frame.right + 900, frame.top + 900),
                                                  db.Point(frame.left - 900, frame.top + 900),
                                                  db.Point(frame.left - 900, frame.bottom - 900)], 300))

    # Nets drawn as routed
    route_layer = layout.layer(104, 0)
    for segments in (routes or {}).values():
        for points in segments:
            top.shapes(route_layer).insert(db.Path([db.Point(x, y) for x, y in points], 350))

    # Register files
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        label = f"{unit_of(name)} {'x memory' if '.x_memory.' in name else 'sums'}"
        text_shapes(top.shapes(text_layer), label, box.center().x, box.center().y, 2200, vertical=True)
    top.shapes(frame_layer).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                            db.Point(die.right, die.top), db.Point(die.left, die.top),
                                            db.Point(die.left, die.bottom)], 150))

    # Pins, ticked outside the edge they sit on
    spans = defaultdict(list)
    tick = 1500
    for name, (x, y) in pins.items():
        group = next((index for index, group in enumerate(PIN_GROUPS) if group[0].match(name)), None)
        if group is None:
            raise ImageError(f"pin {name} belongs to no pin group")
        north = y > die.center().y
        if north:
            box = db.Box(x - 100, die.top, x + 100, die.top + tick)
        else:
            box = db.Box(x - 100, die.bottom - tick, x + 100, die.bottom)
        top.shapes(pin_layers[group]).insert(box)
        spans[(group, north)].append(x)

    # The x group is narrower than its label, so it takes a second line
    label_size = 1600
    for (group, north), xs in spans.items():
        _, label, _, edge = PIN_GROUPS[group]
        if not label:
            continue
        if north:
            y = die.top + tick + 1400
        else:
            y = die.bottom - tick - 1400 - (2300 if label.startswith("x_") else 0)
        if edge == "left":
            text_shapes(top.shapes(text_layer), label, die.left, y, label_size, align="left")
        elif edge == "right":
            text_shapes(top.shapes(text_layer), label, die.right, y, label_size, align="right")
        else:
            text_shapes(top.shapes(text_layer), label, (min(xs) + max(xs)) // 2, y, label_size)

    # Caption
    # With routed nets drawn the caption is too wide for one line
    size = f"die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um"
    if routes:
        captions = [f"spmv_engine, run {run}: placed cells by unit, {size}",
                    "changed nets as routed, other routing off"]
    else:
        captions = [f"spmv_engine, run {run}: placed cells by unit, routing off, {size}"]
    caption_step = 2900
    for index, caption in enumerate(captions):
        y = die.top + tick + 5500 + (len(captions) - 1 - index) * caption_step
        text_shapes(top.shapes(text_layer), caption, die.center().x, y, 2400)

    # Legend
    columns = 4
    column_width = (die.width() + 6000) // columns
    row_height = 2600
    legend_top = die.bottom - tick - 7000
    entries = [(name, text) for name, text, _ in CLASSES if counts[name]]
    entries.append(("macro", "register file, outlined"))
    if clusters:
        entries.append(("cluster", f"spare cluster, framed ({len(clusters)})"))
    if routes:
        entries.append(("route", f"net changed by the metal revision, as routed ({len(routes)})"))
    for index, (name, text) in enumerate(entries):
        column, row = index % columns, index // columns
        x = die.left - 2000 + column * column_width
        y = legend_top - row * row_height
        swatch = db.Box(x, y - 800, x + 2200, y + 800)
        top.shapes({"macro": macro_layer, "cluster": cluster_layer, "route": route_layer}.get(name)
                   or layers[name]).insert(swatch)
        if name not in ("macro", "cluster", "route"):
            text = f"{text} ({counts[name]:,})"
        text_shapes(top.shapes(text_layer), text, x + 3000, y, 1400, align="left")
    note_y = legend_top - (len(entries) + columns - 1) // columns * row_height - 300
    for line in ("Cells without a hierarchical name take the unit of the registers they feed, "
                 "or else of their drivers. Counts are cells.",
                 "Fabric ports sit on the south edge, ring, scan, clock and reset ports "
                 "on the north edge."):
        text_shapes(top.shapes(text_layer), line, die.left - 2000, note_y, 1400, align="left")
        note_y -= 2200

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)

    def add_layer(layer, fill, frame, dither, line_width=1):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    # Later layers are drawn over earlier ones. The text layer's white frame
    # hides the origin dot that the viewer puts at every text.
    for name, _, colour in CLASSES:
        add_layer(layers[name], colour, colour, 0)
    for index, (_, _, colour, _) in enumerate(PIN_GROUPS):
        add_layer(pin_layers[index], colour, colour, 0)
    add_layer(macro_layer, 0xffffff, 0x000000, 0, 2)
    add_layer(cluster_layer, 0xff00ff, 0xff00ff, 0)
    add_layer(route_layer, 0xff0000, 0xff0000, 0)
    add_layer(frame_layer, 0x000000, 0x000000, 0)
    add_layer(text_layer, 0x000000, 0xffffff, 0)
    view.max_hier()

    margin = 4000
    bottom = note_y
    top_y = die.top + tick + 9000 + (len(captions) - 1) * caption_step
    target = db.DBox(-margin / 1000, bottom / 1000, (die.right + margin) / 1000, top_y / 1000)
    if window:
        target = db.DBox(*window)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(str(out), width, height, 0, 1, 0, target, False)
    return counts


# Threshold flavour of each standard cell, by unit
def write_vt_table(path, components, classes):
    flavours = defaultdict(Counter)
    for name, (master, _, _, _) in components.items():
        if master == MACRO_MASTER or classes[name] == "physical":
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise ImageError(f"no threshold flavour in {master} ({name})")
        flavours[classes[name]][match.group(1)] += 1
    lines = ["unit          cells     SLVT      LVT      RVT   SLVT %    LVT %"]
    total = Counter()
    for name in CLASS_NAMES:
        counter = flavours.get(name)
        if not counter:
            continue
        total.update(counter)
        cells = sum(counter.values())
        lines.append(f"{name:<11} {cells:>7} {counter['SL']:>8} {counter['L']:>8} {counter['R']:>8}"
                     f" {100 * counter['SL'] / cells:>8.1f} {100 * counter['L'] / cells:>8.1f}")
    cells = sum(total.values())
    lines.append(f"{'all':<11} {cells:>7} {total['SL']:>8} {total['L']:>8} {total['R']:>8}"
                 f" {100 * total['SL'] / cells:>8.1f} {100 * total['L'] / cells:>8.1f}")
    path.write_text("\n".join(lines) + "\n")


# The note goes in a tEXt chunk right after the header chunk
def tag_png(path, note):
    data = path.read_bytes()
    if data[12:16] != b"IHDR":
        raise ImageError(f"{path} does not start with a PNG header chunk")
    body = b"Comment\0" + note.encode("latin-1")
    chunk = (struct.pack(">I", len(body)) + b"tEXt" + body
             + struct.pack(">I", zlib.crc32(b"tEXt" + body)))
    path.write_bytes(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--vt-table", type=Path, help="also write the threshold mix by unit")
    parser.add_argument("--nets", type=Path, help="file of nets to draw as routed")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this region, in um")
    args = parser.parse_args()

    try:
        if not Path(args.def_file).is_file():
            raise ImageError(f"missing DEF {args.def_file}")
        sizes, outputs = read_lef(args.lef)
        die, components, pins, nets = read_def(args.def_file)
        classes, backward, forward = assign_classes(components, nets, outputs)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        routes = None
        if args.nets:
            names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
            if not names:
                raise ImageError(f"no net named in {args.nets}")
            routes = read_routes(args.def_file, set(names))
        counts = draw(die, components, pins, classes, sizes, args.run, args.out, args.width, routes, args.window)
        tag_png(args.out, f"Generated by scripts/unit_image.py from {Path(args.def_file).name} "
                          f"of run {args.run}")
        if args.vt_table:
            write_vt_table(args.vt_table, components, classes)
    except ImageError as error:
        print(f"unit_image: FAIL: {error}")
        return 1

    for name in CLASS_NAMES:
        print(f"unit_image: {name:<11} {counts[name]:>6} cells")
    print(f"unit_image: {backward} cells named by the registers they feed, {forward} by their drivers")
    print(f"unit_image: done, {args.out} from {args.def_file}, run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
