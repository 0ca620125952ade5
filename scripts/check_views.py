#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the layout and each other
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

TOP = "spmv_engine"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MODELS = [(mode, corner) for mode in MODES for corner in CORNERS]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_LAYER = "M5"
SUPPLY_LAYER = "M9"
DRIVER = "BUFx2_ASAP7_75t_R"
RESERVED_BITS = range(51, 64)
SESSION_TIMEOUT_S = 900

# GDS layers of the kit: drawing, pin and label
GDS_LAYERS = {"M5": (50, 0, 251, 2), "M9": (90, 0, 251, 2)}
GDS_DIE_LAYER = (235, 0)
REGISTER_FILE = "fakeregfile_128x64"
REGISTER_FILES = 8

# Clocks of each mode: period, setup and hold uncertainty in ps. The core
# clock's functional period is given on the command line (--core-period).
CLOCKS = {
    "func":  {"clk": (None, 35, 8), "ring_clk": (5000, 150, 8)},
    "shift": {"clk": (10000, 35, 8), "ring_clk": (10000, 150, 8)},
}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def run(self, name, function, *args):
        # A check that cannot run fails
        try:
            return function(*args)
        except Exception as error:
            self.report(False, name, f"could not run ({type(error).__name__}: {error})")
            return None


checks = Checks()


# ============================================================================
# Ports
# ============================================================================

def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_group(name):
    base, bit = bits(name)
    if base == "nz_data" and bit % 64 in RESERVED_BITS:
        return "reserved"
    if base in ("nz_valid", "nz_data", "x_valid", "x_data", "y_ready"):
        return "fabric_in"
    if base in ("nz_ready", "x_ready", "y_valid", "y_last", "y_data"):
        return "fabric_out"
    if base in ("ring_in_valid", "ring_in_frame"):
        return "ring_in"
    if base in ("ring_out_valid", "ring_out_frame"):
        return "ring_out"
    if base in ("scan_in", "scan_out"):
        return base + ("_ring" if bit == 16 else "_core")
    return base


# Expected arcs of each port group: (timing type, related pin) in each mode.
# Setup and hold to a flop's SI or D pin stay in both modes, since case
# analysis on scan_en removes no check at a flop. scan_out is scan_en
# gated, so it is constant in the functional mode.
CORE_IN  = {("setup_rising", "clk"), ("hold_rising", "clk")}
RING_IN  = {("setup_rising", "ring_clk"), ("hold_rising", "ring_clk")}
CORE_OUT = {("rising_edge", "clk")}
RING_OUT = {("rising_edge", "ring_clk")}
CLOCK_PIN = {("min_pulse_width", "{0}"), ("minimum_period", "{0}"),
             ("min_clock_tree_path", ""), ("max_clock_tree_path", "")}
EXPECTED_ARCS = {
    "fabric_in":     {"func": CORE_IN,  "shift": CORE_IN},
    "fabric_out":    {"func": CORE_OUT, "shift": CORE_OUT},
    "reserved":      {"func": set(),    "shift": set()},
    "ring_in":       {"func": RING_IN,  "shift": RING_IN},
    "ring_out":      {"func": RING_OUT, "shift": RING_OUT},
    "scan_in_core":  {"func": CORE_IN,  "shift": CORE_IN},
    "scan_in_ring":  {"func": RING_IN,  "shift": RING_IN},
    "scan_out_core": {"func": set(),    "shift": CORE_OUT},
    "scan_out_ring": {"func": set(),    "shift": RING_OUT},
    "scan_en":       {"func": set(),    "shift": set()},
    "rst_n":         {"func": {("setup_rising", "clk")}, "shift": {("setup_rising", "clk")}},
    "ring_rst_n":    {"func": {("setup_rising", "ring_clk")}, "shift": {("setup_rising", "ring_clk")}},
    "clk":           {"func": CLOCK_PIN, "shift": CLOCK_PIN},
    "ring_clk":      {"func": CLOCK_PIN, "shift": CLOCK_PIN},
}

# Outside delay in ps, counted from the mean register clock arrival of the
# clock, and load in fF, by port group and mode. The minimum outside delay
# is 0 for every port.
BUDGETS = {
    "fabric_in":     ("clk", {"func": 470, "shift": 470}, None),
    "fabric_out":    ("clk", {"func": 470, "shift": 470}, 5),
    "ring_in":       ("ring_clk", {"func": 2500, "shift": 2500}, None),
    "ring_out":      ("ring_clk", {"func": 2500, "shift": 2500}, 10),
    "scan_in_core":  ("clk", {"func": 470, "shift": 2500}, None),
    "scan_out_core": ("clk", {"func": 470, "shift": 2500}, 5),
    "scan_in_ring":  ("ring_clk", {"func": 2500, "shift": 2500}, None),
    "scan_out_ring": ("ring_clk", {"func": 2500, "shift": 2500}, 5),
}


# ============================================================================
# Readers
# ============================================================================

def read_lines(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {path}")
    with open(path) as file:
        return file.read().splitlines()


def read_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None, "macro": None, "header": None}
    lines = read_lines(path)
    lef["header"] = lines[0] if lines else ""
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                       "FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN"):
            continue
        if keyword == "MACRO":
            lef["macro"] = words[1]
        elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "rects": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "SHAPE" and section == "pin":
            continue
        elif keyword == "PORT":
            layer = None
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) >= 6:
            rect = tuple(float(value) for value in words[1:5])
            if layer is None:
                raise ValueError(f"{path} line {number}: RECT before any LAYER")
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                lef["obstructions"].setdefault(layer, []).append(rect)
            else:
                raise ValueError(f"{path} line {number}: RECT outside a pin or OBS")
        elif keyword == "END":
            if len(words) == 1 and section == "obs":
                section = None
            elif len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
                section = None
        else:
            raise ValueError(f"{path} line {number}: unparsable '{line.strip()}'")
    if lef["size"] is None or lef["macro"] is None:
        raise ValueError(f"{path} has no MACRO or SIZE")
    return lef


def read_pin_order(path):
    order = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[1].isdigit():
            raise ValueError(f"{path} line {number}: unparsable '{line}'")
        edge, index, layer, name = words
        order[name] = (edge, int(index), layer)
    return order


def read_pins(path):
    pins = {}
    die = None
    header = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            header = header or line
            match = re.match(r"# die ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) um$", line)
            if match:
                die = tuple(float(value) for value in match.groups())
            continue
        words = line.split()
        if len(words) != 4 or not all(re.fullmatch(r"-?\d+\.\d+", word) for word in words[2:]):
            raise ValueError(f"{path} line {number}: unparsable '{line}'")
        pins[words[1]] = (words[0], float(words[2]), float(words[3]))
    if die is None:
        raise ValueError(f"{path} gives no die")
    return pins, die, header


def read_netlist(path):
    # Ports with their directions, and the ports that no instance or
    # assignment in the body names
    ports = {}
    module_seen = False
    header_open = False
    body = []
    with open(path) as file:
        for line in file:
            if re.match(rf"\s*module\s+{TOP}\b", line):
                module_seen = True
                header_open = ");" not in line
                continue
            if not module_seen:
                continue
            if header_open:
                header_open = ");" not in line
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif not re.match(r"\s*wire\b", line):
                body.append(line)
    if not module_seen:
        raise ValueError(f"{path} holds no module {TOP}")
    named = set(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", "".join(body)))
    unconnected = {port for port in ports if port not in named and bits(port)[0] not in named}
    return ports, unconnected


def read_means(path):
    means = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "mean_arrival":
            means[words[1]] = float(words[2])
        else:
            raise ValueError(f"{path} line {number}: unparsable '{line}'")
    return means


def read_slack(path):
    slack = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) == 4 and words[0] == "slack":
            slack[words[1]] = (number_or_none(words[2]), number_or_none(words[3]))
        else:
            raise ValueError(f"{path} line {number}: unparsable '{line}'")
    return slack


def number_or_none(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


# Liberty, as groups of attributes
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def value(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if position != len(text):
        raise ValueError(f"{path} line {text.count(chr(10), 0, position) + 1}: unparsable text")

    unquote = lambda token: token[1:-1] if token.startswith('"') else token
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unmatched closing brace")
            stack.pop()
            index += 1
        elif following == ":":
            values = []
            index += 2
            while index < len(tokens) and tokens[index] not in (";", "}"):
                values.append(unquote(tokens[index]))
                index += 1
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            stack[-1].attributes.append((token, " ".join(values)))
        elif following == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.append((token, args))
                if index < len(tokens) and tokens[index] != ";":
                    raise ValueError(f"{path}: '{token}' without a closing ';'")
            index += 1
        else:
            raise ValueError(f"{path}: unexpected '{token}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: a group is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_cell(library):
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"library {library.args} holds {len(cells)} cells")
    cell = cells[0]
    pins = {}
    buses = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            buses[group.args[0]] = group.value("bus_type")
            for pin in group.children("pin"):
                pins[pin.args[0]] = pin
    return cell, pins, buses


def liberty_arcs(pin):
    return {(timing.value("timing_type", ""), timing.value("related_pin", ""))
            for timing in pin.children("timing")}


# ============================================================================
# Sessions of the timing tool
# ============================================================================

def run_session(tool, threads, environment, log_path):
    command = [tool, "-no_init", "-exit", "-threads", str(threads), "scripts/check_views.tcl"]
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT,
                                 env={**os.environ, **environment}, timeout=SESSION_TIMEOUT_S)
    if status != 0:
        raise RuntimeError(f"the timing tool stopped with {status}, see {log_path}")


def corner_libraries(lib_dir, corner):
    found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib")))
    found.append(os.path.join(lib_dir, f"{REGISTER_FILE}.lib"))
    for path in found:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing {path}")
    return found


def driver_library(lib_dir, corner):
    found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib"))
    if len(found) != 1:
        raise FileNotFoundError(f"no single INVBUF RVT library at {corner} in {lib_dir}")
    return found[0]


# ============================================================================
# Abstract
# ============================================================================

def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def clearance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def check_lef(lef, order):
    name = "lef"
    width, height = lef["size"]

    checks.report("generated by" in lef["header"], name, f"first line says how it is made: '{lef['header'][:60]}'")
    checks.report(lef["macro"] == TOP, name, f"macro {lef['macro']}")

    # Signal pins
    signals = {pin: data for pin, data in lef["pins"].items() if pin not in SUPPLIES}
    checks.report(set(signals) == set(order), name,
                  f"{len(signals)} signal pins against {len(order)} in the pin order"
                  + describe_difference(set(signals), set(order)))
    misplaced = []
    for pin, data in sorted(signals.items()):
        rects = data["rects"]
        if pin not in order or len(rects) != 1:
            misplaced.append(f"{pin} has {len(rects)} shapes" if pin in order else f"{pin} not in the order")
            continue
        layer, rect = rects[0]
        edge, _, order_layer = order[pin]
        on_edge = {"south": abs(rect[1]) < 5e-4, "north": abs(rect[3] - height) < 5e-4,
                   "west": abs(rect[0]) < 5e-4, "east": abs(rect[2] - width) < 5e-4}.get(edge, False)
        if layer != order_layer or layer != PIN_LAYER:
            misplaced.append(f"{pin} on {layer}")
        elif not on_edge:
            misplaced.append(f"{pin} not on the {edge} edge")
    checks.report(not misplaced, name, f"every signal pin is one {PIN_LAYER} shape on the edge the pin order gives"
                  + (f"; {len(misplaced)} not: {', '.join(misplaced[:4])}" if misplaced else ""))

    # Order along each edge
    out_of_order = []
    for edge in sorted({entry[0] for entry in order.values()}):
        by_index = [pin for pin, _ in sorted(((pin, entry[1]) for pin, entry in order.items()
                                              if entry[0] == edge), key=lambda item: item[1])]
        along = 0 if edge in ("south", "north") else 1
        placed = [pin for pin in by_index if pin in signals and len(signals[pin]["rects"]) == 1]
        by_place = sorted(placed, key=lambda pin: signals[pin]["rects"][0][1][along])
        if by_place != placed:
            first = next(index for index, pin in enumerate(placed) if by_place[index] != pin)
            out_of_order.append(f"{edge} from {placed[first]}")
    checks.report(not out_of_order, name, "pins follow the pin order along each edge"
                  + (f"; not on {', '.join(out_of_order)}" if out_of_order else ""))

    # Supplies
    for supply, use in SUPPLIES.items():
        data = lef["pins"].get(supply)
        if data is None:
            checks.report(False, name, f"no supply pin {supply}")
            continue
        layers = {layer for layer, _ in data["rects"]}
        checks.report(data["use"] == use and layers == {SUPPLY_LAYER} and data["rects"], name,
                      f"{supply} is a {data['use']} pin of {len(data['rects'])} straps on {', '.join(sorted(layers))}")

    # Obstructions
    covered = []
    nearest = {}
    above = [layer for layer in lef["obstructions"] if layer in ("V9", "Pad")]
    for pin, data in lef["pins"].items():
        for layer, rect in data["rects"]:
            for obstruction in lef["obstructions"].get(layer, []):
                if overlap(rect, obstruction):
                    covered.append(f"{pin} on {layer}")
                    break
                gap = clearance(rect, obstruction)
                nearest[layer] = min(nearest.get(layer, gap), gap)
    checks.report(not covered, name, "no obstruction covers a pin shape"
                  + (f"; {len(covered)} covered, first {', '.join(covered[:4])}" if covered else
                     "; nearest obstruction " + ", ".join(f"{gap * 1000:.0f} nm on {layer}"
                                                         for layer, gap in sorted(nearest.items()))))
    checks.report(not above, name, f"nothing obstructs the layers above {SUPPLY_LAYER}"
                  + (f" ({', '.join(above)} are obstructed)" if above else ""))


def check_lef_places(lef, pins_file):
    name = "lef"
    pins, die, _ = pins_file
    width, height = lef["size"]
    checks.report(die[0] == 0 and die[1] == 0 and abs(die[2] - width) < 5e-4 and abs(die[3] - height) < 5e-4,
                  name, f"size {width} x {height} um against the die {die[2]} x {die[3]} um from the layout")
    signals = {pin: data for pin, data in lef["pins"].items() if pin not in SUPPLIES}
    checks.report(set(signals) == set(pins), name,
                  f"{len(signals)} signal pins against {len(pins)} in the written pin file"
                  + describe_difference(set(signals), set(pins)))
    moved = []
    for pin, data in sorted(signals.items()):
        if pin not in pins or len(data["rects"]) != 1:
            continue
        rect = data["rects"][0][1]
        edge, x, y = pins[pin]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if abs(centre[0] - x) > 5e-4 or abs(centre[1] - y) > 5e-4:
            moved.append(f"{pin} at ({centre[0]:.3f}, {centre[1]:.3f}), written ({x:.3f}, {y:.3f})")
    checks.report(not moved, name, "every signal pin is centred where the written pin file places it"
                  + (f"; {len(moved)} not: {', '.join(moved[:4])}" if moved else ""))


def describe_difference(left, right):
    extra = sorted(left - right)
    missing = sorted(right - left)
    text = ""
    if extra:
        text += f"; only here: {', '.join(extra[:4])}"
    if missing:
        text += f"; missing: {', '.join(missing[:4])}"
    return text


def check_pin_file(pins_file, order):
    name = "pins"
    pins, _, header = pins_file
    checks.report(header is not None and "generated by" in header, name, f"first line says how it is made")
    written = {}
    for pin, (edge, x, y) in pins.items():
        written.setdefault(edge, []).append((x if edge in ("south", "north") else y, pin))
    wrong = []
    for pin, (edge, index, _) in order.items():
        if pins.get(pin, (None,))[0] != edge:
            wrong.append(pin)
    for edge, entries in written.items():
        listed = [pin for _, pin in sorted(entries)]
        expected = [pin for pin, _ in sorted(((pin, entry[1]) for pin, entry in order.items() if entry[0] == edge),
                                             key=lambda item: item[1])]
        if listed != expected:
            wrong.append(f"order on the {edge} edge")
    checks.report(not wrong and set(pins) == set(order), name,
                  f"the written pin file has the edges and order of flow/pin_order.txt"
                  + (f"; differs at {', '.join(wrong[:4])}" if wrong else ""))


# ============================================================================
# GDS
# ============================================================================

def check_gds(path, lef, unconnected):
    import klayout.db as db
    name = "gds"
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    checks.report(len(tops) == 1 and tops[0].name == TOP, name, f"top cell {', '.join(cell.name for cell in tops)}")
    top = layout.cell(TOP)
    if top is None:
        return
    unit = layout.dbu
    to_box = lambda rect: db.Box(*(round(value / unit) for value in rect))

    die_layer = layout.find_layer(*GDS_DIE_LAYER)
    die = db.Region(top.begin_shapes_rec(die_layer)) if die_layer is not None else db.Region()
    width, height = lef["size"]
    checks.report(die.bbox() == to_box((0, 0, width, height)), name,
                  f"die outline {die.bbox().to_dtype(unit)} against the abstract's size {width} x {height} um")

    for layer_name, (number, drawing, pin_type, label_type) in GDS_LAYERS.items():
        lef_shapes = [(pin, to_box(rect)) for pin, data in lef["pins"].items()
                      for layer, rect in data["rects"] if layer == layer_name]
        indexes = [layout.find_layer(number, datatype) for datatype in (drawing, pin_type, label_type)]
        if None in indexes:
            checks.report(False, name, f"no {layer_name} drawing, pin or label layer")
            continue
        metal = db.Region(top.begin_shapes_rec(indexes[0]))
        pin_shapes = [shape.box for shape in top.shapes(indexes[1]).each() if shape.is_box()]
        labels = {}
        for shape in top.shapes(indexes[2]).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append(shape.text_pos)

        missing, unlabelled = [], []
        gds_boxes = set((box.left, box.bottom, box.right, box.top) for box in pin_shapes)
        for pin, box in lef_shapes:
            if (box.left, box.bottom, box.right, box.top) not in gds_boxes:
                missing.append(pin)
        uncovered = db.Region([box for _, box in lef_shapes]) - metal
        bare = [pin for pin, box in lef_shapes if not uncovered.interacting(db.Region(box)).is_empty()]
        for pin in sorted({pin for pin, _ in lef_shapes}):
            boxes = [box for other, box in lef_shapes if other == pin]
            if not any(box.contains(position) for box in boxes for position in labels.get(pin, [])):
                unlabelled.append(pin)
        lef_boxes = set((box.left, box.bottom, box.right, box.top) for _, box in lef_shapes)
        extra = len(gds_boxes - lef_boxes)
        checks.report(not missing and not extra, name,
                      f"{len(lef_shapes)} {layer_name} pin shapes of the abstract against {len(gds_boxes)} in the GDS"
                      + (f"; missing {', '.join(missing[:4])}" if missing else "")
                      + (f"; {extra} GDS pin shapes not in the abstract" if extra else ""))
        checks.report(not unlabelled, name, f"every {layer_name} pin has its label inside one of its shapes"
                      + (f"; not {', '.join(unlabelled[:4])}" if unlabelled else ""))
        wired = [pin for pin in bare if pin not in unconnected]
        loose = sorted({pin for pin, _ in lef_shapes} & unconnected, key=natural_key)
        checks.report(not wired, name, f"every {layer_name} pin shape of a connected port lies on drawn metal"
                      + (f"; not {', '.join(wired[:4])}" if wired else "")
                      + (f"; {len(loose)} ports that nothing inside reads have a pin shape only"
                         f" ({loose[0]} to {loose[-1]})" if loose else ""))

    # Register files
    register_file = layout.cell(REGISTER_FILE)
    count = 0
    if register_file is not None:
        count = sum(1 for instance in top.each_inst() if instance.cell_index == register_file.cell_index()
                    for _ in range(instance.size()))
    empty = register_file is not None and register_file.bbox().empty() and register_file.child_cells() == 0
    checks.report(count == REGISTER_FILES and empty, name,
                  f"{count} instances of {REGISTER_FILE}, an {'empty' if empty else 'non-empty'} cell "
                  f"that the chip fills by name")


# ============================================================================
# Liberty models
# ============================================================================

def check_models(views, lef, netlist_ports, lib_dir, tool, threads, work):
    arcs = {}
    expected_ports = {pin: ("input" if data["direction"] == "INPUT" else "output")
                      for pin, data in lef["pins"].items() if pin not in SUPPLIES}
    for mode, corner in MODELS:
        name = f"liberty {mode} {corner}"
        path = os.path.join(views, f"{TOP}_{mode}_{corner}.lib")
        library = checks.run(name, read_liberty, path)
        if library is None:
            continue
        header = open(path).readline()
        checks.report("generated by" in header, name, "first line says how it is made")
        checks.report(library.args == [f"{TOP}_{mode}_{corner}"], name, f"library {library.args[0]}")
        cell, pins, buses = liberty_cell(library)
        checks.report(cell.args == [TOP], name, f"cell {cell.args[0]}")
        ports = {pin: group.value("direction") for pin, group in pins.items()}
        checks.report(ports == expected_ports, name,
                      f"{len(ports)} pins with their directions against the abstract's {len(expected_ports)}"
                      + describe_difference(set(ports), set(expected_ports)))
        checks.report(ports == netlist_ports, name,
                      f"{len(ports)} pins with their directions against the netlist's {len(netlist_ports)}"
                      + describe_difference(set(ports), set(netlist_ports)))

        # Arcs of each port
        wrong = []
        for pin, group in sorted(pins.items()):
            found = liberty_arcs(group)
            arcs.setdefault(pin, {})[(mode, corner)] = found
            rule = EXPECTED_ARCS.get(port_group(pin))
            want = {(kind, related.format(pin)) for kind, related in rule[mode]} if rule else None
            if want is None or found != want:
                wrong.append(f"{pin} has {format_arcs(found)}")
        checks.report(not wrong, name, f"every port has the arcs of its kind in the {mode} mode"
                      + (f"; {len(wrong)} not: {'; '.join(wrong[:3])}" if wrong else ""))

        checks.run(f"budgets {mode} {corner}", check_budgets, views, mode, corner, pins, buses,
                   lib_dir, tool, threads, work)
    return arcs


def format_arcs(found):
    if not found:
        return "no arc"
    return ", ".join(f"{kind} {related}".strip() for kind, related in sorted(found))


def short_arcs(found):
    words = []
    for related in sorted({related for _, related in found if related}):
        kinds = {kind for kind, other in found if other == related}
        if {"setup_rising", "hold_rising"} <= kinds:
            words.append(f"setup+hold@{related}")
        elif "rising_edge" in kinds:
            words.append(f"clk-to-q@{related}")
        elif "setup_rising" in kinds:
            words.append(f"setup@{related}")
        elif "minimum_period" in kinds:
            words.append("clock")
        else:
            words.append("+".join(sorted(kinds)) + f"@{related}")
    return " ".join(words) if words else "-"


def write_arcs_table(path, arcs, netlist_ports):
    columns = [f"{mode}_{corner}" for mode, corner in MODELS]
    with open(path, "w") as table:
        table.write(f"# {TOP} timing arcs of each port in each model, generated by make views "
                    "(scripts/check_views.py) from the Liberty models, do not edit\n")
        table.write("# setup+hold@C: setup and hold checks to clock C; clk-to-q@C: clock-to-output "
                    "from C; -: no arc\n")
        table.write(f"{'port':<20} {'dir':<7}" + "".join(f" {column:<22}" for column in columns).rstrip() + "\n")
        for pin in sorted(arcs, key=natural_key):
            cells = [short_arcs(arcs[pin].get(model, set())) for model in MODELS]
            table.write(f"{pin:<20} {netlist_ports.get(pin, '?'):<7}"
                        + "".join(f" {cell:<22}" for cell in cells).rstrip() + "\n")


def natural_key(name):
    base, bit = bits(name)
    return (base, -1 if bit is None else bit)


def check_budgets(views, mode, corner, pins, buses, lib_dir, tool, threads, work):
    # The chip's view: the model as one instance, clocks ideal at its pins
    # and propagated, every outside register clocked at the block's mean
    # register clock arrival M, and each input driven by the buffer that
    # sign-off assumes, with delay D. The arcs hold no uncertainty. Setup:
    #     setup_arc + M + budget + D <= period - setup uncertainty
    #     clk_to_out - M + budget    <= period - setup uncertainty
    # Hold, with 0 ps outside:
    #     hold_arc + hold uncertainty <= M + D
    #     M + hold uncertainty        <= shortest clk_to_out
    # In SDC terms an input delay of M + budget (min M) and an output delay
    # of budget - M (min -M), against the clock at the block's pin.
    name = f"budgets {mode} {corner}"
    means = read_means(os.path.join(views, f"clock_{mode}_{corner}.txt"))

    wrapper = os.path.join(work, "chip.v")
    if not os.path.isfile(wrapper):
        write_wrapper(wrapper, pins, buses)

    constraints = []
    for clock, (period, setup, hold) in CLOCKS[mode].items():
        constraints += [f"create_clock -name {clock} -period {period} [get_ports {clock}]",
                        f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]",
                        f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]"]
    constraints.append("set_propagated_clock [all_clocks]")
    constraints.append("set_clock_groups -asynchronous -group clk -group ring_clk")
    timed = {}
    for pin, group in sorted(pins.items()):
        budget = BUDGETS.get(port_group(pin))
        if budget is None:
            continue
        clock, delays, load = budget
        mean = means[clock]
        port = f"[get_ports {{{pin}}}]"
        if group.value("direction") == "input":
            constraints += [f"set_input_delay -clock {clock} -max {mean + delays[mode]:.2f} {port}",
                            f"set_input_delay -clock {clock} -min {mean:.2f} {port}",
                            f"set_driving_cell -lib_cell {DRIVER} -pin Y {port}"]
        else:
            constraints += [f"set_output_delay -clock {clock} -max {delays[mode] - mean:.2f} {port}",
                            f"set_output_delay -clock {clock} -min {-mean:.2f} {port}",
                            f"set_load {load} {port}"]
        timed[pin] = clock
    sdc = os.path.join(work, f"chip_{mode}_{corner}.sdc")
    with open(sdc, "w") as file:
        file.write("\n".join(constraints) + "\n")

    report = os.path.join(work, f"chip_{mode}_{corner}.txt")
    run_session(tool, threads, {
        "CHECK_STEP": "model", "CHECK_LIBS": driver_library(lib_dir, corner),
        "CHECK_MODEL": os.path.join(views, f"{TOP}_{mode}_{corner}.lib"),
        "CHECK_WRAPPER": wrapper, "CHECK_SDC": sdc, "CHECK_REPORT": report,
    }, os.path.join(work, f"chip_{mode}_{corner}.log"))
    chip_slack = read_slack(report)

    # Ports that have arcs must be timed and meet both checks
    missed, untimed = [], []
    worst = {}
    for pin, clock in timed.items():
        if not liberty_arcs(pins[pin]):
            continue
        setup, hold = chip_slack.get(pin, (None, None))
        if setup is None or hold is None:
            untimed.append(pin)
            continue
        for kind, value in (("setup", setup), ("hold", hold)):
            key = (port_group(pin).split("_")[0], kind)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, pin)
            if value < 0:
                missed.append(f"{pin} {kind} {value:.1f} ps")
    figures = ", ".join(f"{group} {kind} {value:.1f} ps ({pin})"
                        for (group, kind), (value, pin) in sorted(worst.items()))
    checks.report(not untimed and bool(worst), name, f"every port with arcs is timed under the chip's budgets"
                  + (f"; untimed: {', '.join(untimed[:4])}" if untimed else ""))
    checks.report(not missed and bool(worst), name,
                  f"M(clk) {means['clk']:.1f} ps, M(ring_clk) {means['ring_clk']:.1f} ps; worst slack {figures}"
                  + (f"; {len(missed)} missed: {', '.join(missed[:4])}" if missed else ""))


def write_wrapper(path, pins, buses):
    ports = {}
    for pin, group in pins.items():
        base, bit = bits(pin)
        if base in buses:
            ports.setdefault(base, [group.value("direction"), []])[1].append(bit)
        else:
            ports[pin] = [group.value("direction"), None]
    with open(path, "w") as file:
        file.write(f"module chip ({', '.join(sorted(ports))});\n")
        for port, (direction, indexes) in sorted(ports.items()):
            width = "" if indexes is None else f"[{max(indexes)}:{min(indexes)}] "
            file.write(f"  {direction} {width}{port};\n")
        file.write(f"  {TOP} block ({', '.join(f'.{port}({port})' for port in sorted(ports))});\n")
        file.write("endmodule\n")


# ============================================================================
# Netlist, parasitics, equivalence and constraints
# ============================================================================

def check_netlist(views, lef, netlist_ports):
    name = "netlist"
    expected = {pin: ("input" if data["direction"] == "INPUT" else "output")
                for pin, data in lef["pins"].items() if pin not in SUPPLIES}
    checks.report(netlist_ports == expected, name,
                  f"{len(netlist_ports)} ports with their directions against the abstract's {len(expected)}"
                  + describe_difference(set(netlist_ports), set(expected)))
    text = open(os.path.join(views, f"{TOP}.v")).read()
    physical = len(re.findall(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", text, re.M))
    scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.M))
    register_files = len(re.findall(rf"^\s*{REGISTER_FILE}\s", text, re.M))
    checks.report(physical == 0 and scan_flops > 0 and register_files == REGISTER_FILES, name,
                  f"{scan_flops} scan flip-flops, {register_files} register files, {physical} tap, fill or decap cells")


def check_parasitics(views, lib_dir, tool, threads, work):
    name = "spef"
    report = os.path.join(work, "netlist.txt")
    run_session(tool, threads, {
        "CHECK_STEP": "netlist", "CHECK_LIBS": " ".join(corner_libraries(lib_dir, "SS")),
        "CHECK_NETLIST": os.path.join(views, f"{TOP}.v"),
        "CHECK_SPEF": os.path.join(views, f"{TOP}.spef"), "CHECK_REPORT": report,
    }, os.path.join(work, "netlist.log"))
    counts = {}
    loaded, unloaded, unknown = [], [], []
    for number, line in enumerate(read_lines(report), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "count":
            counts[words[1]] = int(words[2])
        elif len(words) == 4 and words[0] == "unannotated":
            (loaded if int(words[3]) > 0 else unloaded).append(words[1])
        elif len(words) == 2 and words[0] == "unknown":
            unknown.append(words[1])
        else:
            raise ValueError(f"{report} line {number}: unparsable '{line}'")
    if "unannotated" not in counts or "partially_unannotated" not in counts:
        raise ValueError(f"{report} gives no annotation counts")
    checks.report(not loaded and not unknown and counts["partially_unannotated"] == 0
                  and counts["unannotated"] == len(unloaded), name,
                  f"the SPEF read with the netlist leaves no loaded net unannotated "
                  f"({counts['unannotated']} drivers without parasitics, all on nets without loads; "
                  f"{counts['partially_unannotated']} in part)"
                  + (f"; loaded: {', '.join(loaded[:4])}" if loaded else "")
                  + (f"; unknown: {', '.join(unknown[:4])}" if unknown else ""))


def check_equivalence(views):
    name = "equivalence"
    lines = read_lines(os.path.join(views, "equivalence.log"))
    status = [line for line in lines if line.startswith("equivalence-handoff exit ")]
    verdicts = [re.match(r"equivalence: .*: (equivalent|NOT equivalent|no answer|refused or failed)\b", line)
                for line in lines]
    verdicts = [match for match in verdicts if match]
    ok = (status == ["equivalence-handoff exit 0"] and len(verdicts) == 1
          and verdicts[0].group(1) == "equivalent")
    checks.report(ok, name, (verdicts[0].string if verdicts else "no verdict")
                  + f" ({status[0] if status else 'no exit status'})")


def check_constraints(views, mode, corner):
    name = f"sdc {mode} {corner}"
    lines = read_lines(os.path.join(views, f"{TOP}_{mode}_{corner}.sdc"))
    sourced = [line for line in lines if re.match(r"\s*source\b", line) or "/opt/signoff" in line]
    clocks = [line for line in lines if re.match(r"\s*create_clock\b", line)]
    checks.report(any("generated by" in line.lower() for line in lines[:10]), name,
                  "its header says how it is made")
    checks.report(not sourced and len(clocks) == 2, name,
                  f"stands alone with {len(clocks)} clocks"
                  + (f"; sources {sourced[0].strip()}" if sourced else ""))


def check_constraint_check(views):
    name = "sdc check"
    lines = read_lines(os.path.join(views, "sdc_check.log"))
    status = [line for line in lines if line.startswith("check_handoff_sdc exit ")]
    counts = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    failures = [line for line in lines if line.startswith("FAIL ")]
    ok = status == ["check_handoff_sdc exit 0"] and len(counts) == 1 and counts[0].strip().endswith(" 0 failed")
    checks.report(ok, name, f"the stand-alone SDCs load and time as the project's: "
                  f"{counts[0].strip() if counts else 'no count'} ({status[0] if status else 'no exit status'})"
                  + (f"; {failures[0]}" if failures else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--timing-tool", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--core-period", type=int, required=True,
                        help="the core clock's functional period in ps")
    args = parser.parse_args()
    CLOCKS["func"]["clk"] = (args.core_period,) + CLOCKS["func"]["clk"][1:]

    views = args.views
    work = os.path.join(views, "check")
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, "*")):
        os.remove(stale)

    lef = checks.run("lef", read_lef, os.path.join(views, f"{TOP}.lef"))
    order = checks.run("pins", read_pin_order, args.pin_order)
    pins_file = checks.run("pins", read_pins, os.path.join(views, f"{TOP}.pins"))
    netlist = checks.run("netlist", read_netlist, os.path.join(views, f"{TOP}.v"))
    netlist_ports, unconnected = netlist if netlist else (None, None)

    if lef and order:
        checks.run("lef", check_lef, lef, order)
    if lef and pins_file:
        checks.run("lef", check_lef_places, lef, pins_file)
    if order and pins_file:
        checks.run("pins", check_pin_file, pins_file, order)
    if lef and netlist:
        checks.run("gds", check_gds, os.path.join(views, f"{TOP}.gds"), lef, unconnected)
    if lef and netlist_ports:
        checks.run("netlist", check_netlist, views, lef, netlist_ports)
        arcs = checks.run("liberty", check_models, views, lef, netlist_ports,
                          args.lib_dir, args.timing_tool, args.threads, work)
        if arcs:
            write_arcs_table(os.path.join(views, f"{TOP}_arcs.txt"), arcs, netlist_ports)
    else:
        checks.report(False, "liberty", "not checked without the abstract and the netlist")
    checks.run("spef", check_parasitics, views, args.lib_dir, args.timing_tool, args.threads, work)
    checks.run("equivalence", check_equivalence, views)
    for mode, corner in MODELS:
        checks.run(f"sdc {mode} {corner}", check_constraints, views, mode, corner)
    checks.run("sdc check", check_constraint_check, views)

    print(f"check_views: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
