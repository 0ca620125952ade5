#!/usr/bin/env python3
# ============================================================================
# area_split.py : cell area by unit and class of cell
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Units and classes
# ----------------------------------------------------------------------------

UNITS = (
    [(re.compile(rf"^banks\[{i}\]\.bank\.queue\."), f"banks[{i}] queue") for i in range(4)]
    + [(re.compile(rf"^banks\[{i}\]\."), f"banks[{i}] rest") for i in range(4)]
    + [(re.compile(rf"^lanes\[{i}\]\."), f"lanes[{i}]") for i in range(4)]
    + [
        (re.compile(r"^shuffle\."), "crossbar"),
        (re.compile(r"^entry\."), "beat entry"),
        (re.compile(r"^readout\."), "read-out"),
        (re.compile(r"^ring\."), "ring"),
        (re.compile(r"^loader\."), "x-window loader"),
    ]
)
OTHER      = "other"
UNIT_ORDER = [f"banks[{i}] {part}" for i in range(4) for part in ("queue", "rest")]
UNIT_ORDER += [f"lanes[{i}]" for i in range(4)]
UNIT_ORDER += ["crossbar", "beat entry", "read-out", "ring", "x-window loader", OTHER]

CLASSES = [
    ("macro",  "Register files (macros)"),
    ("flop",   "Flops"),
    ("logic",  "Logic"),
    ("hold",   "Hold buffers"),
    ("repair", "Other repair buffers"),
    ("tree",   "Clock tree buffers"),
    ("gate",   "Clock gates"),
    ("spare",  "Spares"),
    ("tie",    "Revision ties"),
    ("fill",   "Fill"),
    ("tap",    "Taps"),
    ("decap",  "Decap"),
]
CLASS_LABEL = dict(CLASSES)

FILL_MASTER     = re.compile(r"^FILLER")
TAP_MASTER      = re.compile(r"^TAPCELL")
DECAP_MASTER    = re.compile(r"^DECAP")
FLOP_MASTER     = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
GATE_MASTER     = re.compile(r"^ICG")
TIE_MASTER      = re.compile(r"^TIE(HI|LO)")
SPARE_NAME      = re.compile(r"^spare_\d+_")
REVISION_NAME   = re.compile(r"^ring\.revision\.")
TREE_NAME       = re.compile(r"^(clkbuf|clkload)")
HOLD_NAME       = re.compile(r"^hold\d+$")
REPAIR_NAME     = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|input|output)\d+$")
REMAP_NAME      = re.compile(r"^remap\d+$")
RESET_SYNC_NAME = re.compile(r"^(core|ring)_reset_sync\.")
THRESHOLD       = re.compile(r"_(R|L|SL)$")

# Cells that stay in "other" and lend their unit to no logic
SHARED_CLASSES = {"tree", "spare", "fill", "tap", "decap"}

# Scan, set and reset pins say nothing about the unit that logic serves
SIDE_PINS = {"SE", "SI", "RESETN", "SETN"}

LIBRARY_FILES = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
]


class SplitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def um2(area_nm2):
    return area_nm2 / 1e6


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.directions = {}
        self.clock_pins = set()

    @property
    def area(self):
        return self.size[0] * self.size[1]


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise SplitError("neither PLATFORM_DIR nor FLOW_HOME is set, so the LEFs cannot be found")
        platform = os.path.join(flow_home, "platforms", "asap7")
    return [Path(platform) / "lef" / name for name in LIBRARY_FILES]


def to_nm(text, path):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise SplitError(f"{path}: bad size {text!r}")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not path.is_file():
            raise SplitError(f"missing LEF {path}")
        macro = site = pin = None
        found = 0
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if macro is None and words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE" and len(words) >= 4:
                    sites[site] = (to_nm(words[1], path), to_nm(words[3], path))
                elif site and words == ["END", site]:
                    site = None
                elif macro is None and words[0] == "MACRO" and len(words) == 2:
                    macro = Master(words[1])
                    found += 1
                elif macro is None:
                    continue
                elif pin is None and words[0] == "CLASS":
                    macro.kind = words[1].rstrip(";")
                elif pin is None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise SplitError(f"{path}: bad SIZE line of {macro.name}")
                    macro.size = (to_nm(words[1], path), to_nm(words[3], path))
                elif pin is None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    macro.directions[pin] = words[1].rstrip(";").upper()
                elif pin and words[:2] == ["USE", "CLOCK"]:
                    macro.clock_pins.add(pin)
                elif pin and words == ["END", pin]:
                    pin = None
                elif words == ["END", macro.name]:
                    if macro.size is None:
                        raise SplitError(f"{path}: {macro.name} has no SIZE")
                    masters[macro.name] = macro
                    macro = None
        if macro is not None:
            raise SplitError(f"{path}: {macro.name} is not closed")
        if not found:
            raise SplitError(f"{path}: no MACRO")
    return masters, sites


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "PROPERTYDEFINITIONS",
                    "BLOCKAGES", "FILLS", "REGIONS", "GROUPS", "STYLES", "SCANCHAINS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                     "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Design:
    def __init__(self, path):
        self.path = path
        self.units_per_um = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = []


def component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise SplitError(f"{where}: unparsed component {' '.join(words)[:100]!r}")
    name, master = plain(words[1]), words[2]
    placed = False
    index = 3
    while index < len(words):
        option = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
        if option == "SOURCE" and index + 2 < len(words):
            index += 3
        elif option in ("PLACED", "FIXED", "COVER") and index + 6 < len(words) \
                and words[index + 2] == "(" and words[index + 5] == ")" \
                and words[index + 6] in ORIENTATIONS:
            placed = True
            index += 7
        elif option == "WEIGHT" and index + 2 < len(words):
            index += 3
        else:
            raise SplitError(f"{where}: unparsed component {' '.join(words)[:100]!r}")
    if not placed:
        raise SplitError(f"{where}: component {name} is not placed")
    return name, master


def net_pins(words, where):
    if len(words) < 2 or words[0] != "-":
        raise SplitError(f"{where}: unparsed net {' '.join(words)[:100]!r}")
    pins = []
    index = 2
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            if words[index + 1] != "PIN":
                pins.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        else:
            raise SplitError(f"{where}: unparsed net {' '.join(words)[:100]!r}")
    return pins


def read_def(path):
    design = Design(path)
    section = None
    statement = []
    start = 0
    declared = {}
    net_head = True

    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"

            # Sections
            if section in SKIPPED_SECTIONS:
                if words == ["END", section]:
                    section = None
                continue
            if section and words == ["END", section]:
                if statement:
                    raise SplitError(f"{where}: statement from line {start} not closed by ';'")
                section = None
                continue
            if section == "COMPONENTS":
                if not statement:
                    start = number
                statement += words
                if statement[-1] == ";":
                    name, master = component(statement[:-1], f"{path}:{start}")
                    if name in design.components:
                        raise SplitError(f"{where}: component {name} twice")
                    design.components[name] = master
                    statement = []
                continue
            if section == "NETS":
                if not statement:
                    start = number
                    net_head = True
                    statement = ["-"]
                    if words[0] != "-":
                        raise SplitError(f"{where}: unparsed line {line.strip()[:100]!r}")
                    words = words[1:]
                for position, word in enumerate(words):
                    if word == ";":
                        if position != len(words) - 1:
                            raise SplitError(f"{where}: text after ';'")
                        design.nets.append(net_pins(statement, f"{path}:{start}"))
                        statement = []
                        break
                    if word == "+":
                        net_head = False
                    if net_head:
                        statement.append(word)
                continue

            # Header statements and section starts
            keyword = words[0]
            if keyword in SKIPPED_SECTIONS or keyword in ("COMPONENTS", "NETS"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise SplitError(f"{where}: unparsed line {line.strip()[:100]!r}")
                declared[keyword] = int(words[1])
                section = keyword
            elif keyword in HEADER_STATEMENTS:
                if words[-1] != ";":
                    raise SplitError(f"{where}: unparsed line {line.strip()[:100]!r}")
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise SplitError(f"{where}: unparsed line {line.strip()[:100]!r}")
                    design.units_per_um = int(words[3])
                elif keyword == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise SplitError(f"{where}: die area is not a rectangle")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    design.die = (x0, y0, x1, y1)
                elif keyword == "ROW":
                    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$",
                                     " ".join(words))
                    if not match:
                        raise SplitError(f"{where}: unparsed row {line.strip()[:100]!r}")
                    site = match.group(1)
                    x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
                    design.rows.append((site, x, y, across, up, step_x, step_y))
            elif words == ["END", "DESIGN"]:
                section = "END"
            else:
                raise SplitError(f"{where}: unparsed line {line.strip()[:100]!r}")

    if section != "END":
        raise SplitError(f"{path}: no END DESIGN, the file is cut short")
    if design.units_per_um is None or design.die is None:
        raise SplitError(f"{path}: no UNITS or DIEAREA")
    if declared.get("COMPONENTS") != len(design.components):
        raise SplitError(f"{path}: {declared.get('COMPONENTS')} components declared, {len(design.components)} read")
    if declared.get("NETS") != len(design.nets):
        raise SplitError(f"{path}: {declared.get('NETS')} nets declared, {len(design.nets)} read")
    return design


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b")
INSTANCE    = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
NET         = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)$")
CONSTANT    = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")
ASSIGN      = re.compile(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$")


def net_name(text, where):
    text = text.strip()
    if CONSTANT.match(text):
        return None
    if not NET.match(text):
        raise SplitError(f"{where}: unparsed net {text[:60]!r}")
    return plain(text).replace(" ", "")


def read_netlist(path, top, masters):
    if not path.is_file():
        raise SplitError(f"missing netlist {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if modules != [top]:
        raise SplitError(f"{path} holds modules {modules}, expected the flat top {top} alone")
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;(.*)\bendmodule\b\s*$", text, re.S)
    if body is None:
        raise SplitError(f"{path}: no module body")

    design = Design(path)
    pins_of_net = defaultdict(list)
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            left = net_name(match.group(1), path)
            right = net_name(match.group(2), path)
            if left is None:
                raise SplitError(f"{path}: unparsed statement {statement[:100]!r}")
            if right is not None and root(left) != root(right):
                alias[root(left)] = root(right)
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise SplitError(f"{path}: unparsed statement {statement[:100]!r}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if name in design.components:
            raise SplitError(f"{path}: instance {name} twice")
        design.components[name] = master
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise SplitError(f"{path}: unparsed connections of {name}")
        cell = masters.get(master)
        for pin, value in CONNECTION.findall(connections):
            if value.startswith("{"):
                bits = [bit for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    net = net_name(bit, path)
                    if net is not None:
                        pins_of_net[net].append((name, f"{pin}[{len(bits) - 1 - index}]"))
            elif value:
                net = net_name(value, path)
                if net is not None:
                    bus = cell is not None and pin not in cell.directions and f"{pin}[0]" in cell.directions
                    if bus:
                        raise SplitError(f"{path}: bus pin {name}/{pin} on a single net")
                    pins_of_net[net].append((name, pin))

    merged = defaultdict(list)
    for net, pins in pins_of_net.items():
        merged[root(net)] += pins
    design.nets = list(merged.values())
    return design


# ----------------------------------------------------------------------------
# Classes and units
# ----------------------------------------------------------------------------

def class_of(name, master, cell):
    if FILL_MASTER.match(master):
        return "fill"
    if TAP_MASTER.match(master):
        return "tap"
    if DECAP_MASTER.match(master):
        return "decap"
    if cell.kind == "BLOCK":
        return "macro"
    if SPARE_NAME.match(name):
        return "spare"
    if REVISION_NAME.match(name) and TIE_MASTER.match(master):
        return "tie"
    if TREE_NAME.match(name):
        return "tree"
    if GATE_MASTER.match(master):
        return "gate"
    if HOLD_NAME.match(name):
        return "hold"
    if REPAIR_NAME.match(name):
        return "repair"
    if FLOP_MASTER.match(master):
        return "flop"
    return "logic"


def named_unit(name):
    for pattern, unit in UNITS:
        if pattern.match(name):
            return unit
    return None


def assign_units(design, masters, classes, rule):
    units = {}
    free = set()
    for name in design.components:
        unit = named_unit(name)
        if unit and classes[name] not in SHARED_CLASSES:
            units[name] = unit
        elif classes[name] not in SHARED_CLASSES and unit is None and not RESET_SYNC_NAME.match(name):
            free.add(name)

    upstream = defaultdict(set)
    downstream = defaultdict(set)
    for pins in design.nets:
        drivers, loads = [], []
        for instance, pin in pins:
            if instance not in design.components:
                raise SplitError(f"{design.path}: a net reaches {instance}, which is no component")
            cell = masters[design.components[instance]]
            direction = cell.directions.get(pin)
            if direction is None:
                raise SplitError(f"{design.path}: {cell.name} has no pin {pin} ({instance})")
            if direction == "OUTPUT":
                drivers.append(instance)
            elif direction == "INPUT" and pin not in SIDE_PINS and pin not in cell.clock_pins:
                loads.append(instance)
        for driver in drivers:
            for load in loads:
                upstream[load].add(driver)
                downstream[driver].add(load)

    # Logic takes the unit of the registers it feeds, else of those feeding it
    passes = (upstream, downstream) if rule == "feeds" else (downstream, upstream)
    for links in passes:
        frontier = list(units)
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in links.get(name, ()):
                    if other in free and other not in units:
                        votes[other][units[name]] += 1
            frontier = []
            for name, counter in votes.items():
                ranked = sorted(counter.items(), key=lambda item: (-item[1], UNIT_ORDER.index(item[0])))
                units[name] = ranked[0][0]
                frontier.append(name)

    traced = sum(1 for name in free if name in units)
    return {name: units.get(name, OTHER) for name in design.components}, traced, len(free)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def title(text, rule):
    return [text, rule * len(text), ""]


def split(design, masters, rule):
    missing = sorted({master for master in design.components.values() if master not in masters})
    if missing:
        names = [name for name, master in design.components.items() if master in missing][:3]
        raise SplitError(f"{design.path}: no LEF size for {', '.join(missing)} (instances {', '.join(names)})")

    classes = {name: class_of(name, master, masters[master]) for name, master in design.components.items()}
    units, traced, free = assign_units(design, masters, classes, rule)

    area = {name: masters[master].area for name, master in design.components.items()}
    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    by_class = defaultdict(lambda: [0, 0])
    for name in design.components:
        entry = by_unit[units[name]][classes[name]]
        entry[0] += 1
        entry[1] += area[name]
        by_class[classes[name]][0] += 1
        by_class[classes[name]][1] += area[name]
    total_cells = len(design.components)
    total_area = sum(area.values())
    return classes, units, area, by_unit, by_class, total_cells, total_area, traced, free


def outline_lines(design, sites, classes, area):
    scale = design.units_per_um
    x0, y0, x1, y1 = design.die
    die_area = (x1 - x0) * (y1 - y0) / scale ** 2
    lines = []
    if not design.rows:
        raise SplitError(f"{design.path}: no rows")
    left = min(row[1] for row in design.rows)
    bottom = min(row[2] for row in design.rows)
    right, top, row_area = 0, 0, 0
    for site, x, y, across, up, step_x, step_y in design.rows:
        if site not in sites:
            raise SplitError(f"{design.path}: no LEF size for site {site}")
        width, height = (value * scale // 1000 for value in sites[site])
        right = max(right, x + (across - 1) * step_x + width)
        top = max(top, y + (up - 1) * step_y + height)
        row_area += across * up * width * height
    core_area = (right - left) * (top - bottom) / scale ** 2
    row_area /= scale ** 2

    used = sum(area[name] for name in area if classes[name] not in ("fill", "decap"))
    standard = sum(area[name] for name in area if classes[name] not in ("fill", "decap", "macro"))
    row_cells = sum(area[name] for name in area if classes[name] != "macro")
    macros = sum(area[name] for name in area if classes[name] == "macro")

    lines += title("Outline", "-")
    rows = [
        ("Die", f"{(x1 - x0) / scale:.3f} x {(y1 - y0) / scale:.3f} um", die_area),
        ("Core (extent of the rows)", f"{(right - left) / scale:.3f} x {(top - bottom) / scale:.3f} um", core_area),
        ("Rows (sites)", f"{len(design.rows)} rows", row_area),
        ("Cells in the rows, fill included", "", um2(row_cells)),
        ("Rows left empty", "", row_area - um2(row_cells)),
        ("Macros", f"{sum(1 for c in classes.values() if c == 'macro')} macros", um2(macros)),
        ("Core outside the rows and macros", "", core_area - row_area - um2(macros)),
        ("Placed area, all components", f"{len(area):,} cells", um2(sum(area.values()))),
    ]
    lines.append(f"{'Item':<36}{'Size':>28}{'um2':>14}")
    for label, size, value in rows:
        lines.append(f"{label:<36}{size:>28}{value:>14,.2f}")
    lines.append("")
    lines.append(f"{'Utilization over the core (cells, taps and macros; no fill, no decap)':<72}"
                 f"{100 * um2(used) / core_area:>6.1f}%")
    lines.append(f"{'Standard cells and taps over the row sites (no fill, no decap)':<72}"
                 f"{100 * um2(standard) / row_area:>6.1f}%")
    lines.append("")
    return lines


def report(design, masters, sites, rule, synthesis, label):
    classes, units, area, by_unit, by_class, total_cells, total_area, traced, free = \
        split(design, masters, rule)
    lines = title(f"Area split of {label}", "=")
    lines.append(f"Cells are sized from their LEF views. Unnamed cells take the unit of the registers "
                 f"that they {'feed' if rule == 'feeds' else 'are fed by'}, else of those "
                 f"{'feeding' if rule == 'feeds' else 'fed by'} them")
    lines.append(f"({traced:,} of {free:,} unnamed cells traced, the rest in {OTHER}).")
    lines.append("")

    if design.die is not None:
        lines += outline_lines(design, sites, classes, area)

    # Units
    groups = [("macro", "Macros"), ("flop", "Flops"), ("logic", "Logic"),
              ("hold+repair", "Repair"), ("rest", "Rest")]
    lines += title("By unit", "-")
    lines.append("The last five columns split each unit's area by class, in um2. Repair holds the hold and "
                 "other repair buffers,")
    lines.append("and Rest the clock gates, ties, clock tree, spares, fill, taps and decap.")
    lines.append("")
    head = f"{'Unit':<18}{'Cells':>8}{'Flops':>7}{'um2':>11}{'Share':>8}"
    head += "".join(f"{name:>10}" for _, name in groups)
    lines.append(head)
    unit_cells = unit_area = unit_flops = 0
    for unit in UNIT_ORDER:
        entries = by_unit.get(unit, {})
        cells = sum(entry[0] for entry in entries.values())
        unit_total = sum(entry[1] for entry in entries.values())
        flops = entries.get("flop", [0, 0])[0]
        row = f"{unit:<18}{cells:>8,}{flops:>7,}{um2(unit_total):>11,.2f}{100 * unit_total / total_area:>7.1f}%"
        for key, _ in groups:
            if key == "hold+repair":
                value = sum(entries.get(part, [0, 0])[1] for part in ("hold", "repair"))
            elif key == "rest":
                value = sum(entry[1] for part, entry in entries.items()
                            if part not in ("macro", "flop", "logic", "hold", "repair"))
            else:
                value = entries.get(key, [0, 0])[1]
            row += f"{um2(value):>10,.2f}"
        lines.append(row)
        unit_cells += cells
        unit_area += unit_total
        unit_flops += flops
    lines.append(f"{'Total':<18}{unit_cells:>8,}{unit_flops:>7,}{um2(unit_area):>11,.2f}{100.0:>7.1f}%")
    lines.append("")

    queue = [by_unit.get(f"banks[{i}] queue", {}) for i in range(4)]
    queue_area = sum(entry[1] for part in queue for entry in part.values())
    bank_area = queue_area + sum(entry[1] for i in range(4)
                                 for entry in by_unit.get(f"banks[{i}] rest", {}).values())
    lines.append(f"Conflict queues {um2(queue_area):,.2f} um2 of the banks' {um2(bank_area):,.2f} um2.")
    other = by_unit.get(OTHER, {})
    parts = [f"{CLASS_LABEL[key].lower()} {other[key][0]:,} ({um2(other[key][1]):,.2f})"
             for key, _ in CLASSES if key in other]
    lines.append(f"{OTHER.capitalize()} by class, cells (um2): " + ", ".join(parts) + ".")
    lines.append("")

    # Classes
    lines += title("By class", "-")
    lines.append(f"{'Class':<28}{'Cells':>8}{'um2':>12}{'Share':>8}")
    for key, name in CLASSES:
        cells, value = by_class.get(key, [0, 0])
        lines.append(f"{name:<28}{cells:>8,}{um2(value):>12,.2f}{100 * value / total_area:>7.1f}%")
    class_cells = sum(entry[0] for entry in by_class.values())
    class_area = sum(entry[1] for entry in by_class.values())
    lines.append(f"{'Total':<28}{class_cells:>8,}{um2(class_area):>12,.2f}{100.0:>7.1f}%")
    lines.append("")
    if class_area != total_area or unit_area != total_area or class_cells != total_cells:
        raise SplitError("the tables do not add up to the placed area")

    # Repair cells by name
    prefixes = Counter()
    prefix_area = Counter()
    for name in design.components:
        if classes[name] in ("hold", "repair") or REMAP_NAME.match(name):
            prefix = re.sub(r"\d+$", "", name)
            prefixes[prefix] += 1
            prefix_area[prefix] += area[name]
    if prefixes:
        lines.append("Repair and port cells by name, cells (um2): "
                     + ", ".join(f"{prefix}* {prefixes[prefix]:,} ({um2(prefix_area[prefix]):,.2f})"
                                 for prefix in sorted(prefixes))
                     + ". The remap* cells are logic restructured by repair and are counted as logic.")
        lines.append("")

    if synthesis is not None:
        lines += upsizing_lines(design, synthesis, masters, classes)
    return lines


def upsizing_lines(design, synthesis, masters, classes):
    missing = sorted({master for master in synthesis.components.values() if master not in masters})
    if missing:
        raise SplitError(f"{synthesis.path}: no LEF size for {', '.join(missing)}")
    common = [name for name in synthesis.components if name in design.components]
    changed = Counter()
    growth = Counter()
    for name in common:
        before, after = synthesis.components[name], design.components[name]
        group = "flop" if classes[name] == "flop" else "other"
        growth[group] += masters[after].area - masters[before].area
        if before == after:
            continue
        changed[group] += 1
        if THRESHOLD.sub("", before) == THRESHOLD.sub("", after):
            changed["threshold"] += 1
    gone = [name for name in synthesis.components if name not in design.components]
    gone_area = sum(masters[synthesis.components[name]].area for name in gone)

    lines = title("Upsizing by repair", "-")
    lines.append(f"Upsizing by repair: {um2(sum(growth.values())):+,.2f} um2 over {len(common):,} cells "
                 f"named alike in {synthesis.path} and the layout.")
    lines.append(f"Of it, flops {um2(growth['flop']):+,.2f} um2 ({changed['flop']:,} changed, the layout's "
                 f"swap to scan flops included) and other cells {um2(growth['other']):+,.2f} um2 "
                 f"({changed['other']:,} changed, {changed['threshold']:,} of all changes in threshold alone).")
    lines.append(f"Synthesized cells not in the layout: {len(gone):,} ({um2(gone_area):,.2f} um2).")
    lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Splits the cell area of a routed DEF or a "
                                                 "synthesized netlist by unit and class of cell.")
    parser.add_argument("design", type=Path, help="routed DEF (.def) or synthesized netlist (.v)")
    parser.add_argument("--synthesis", type=Path,
                        help="synthesized netlist of the DEF, for the upsizing by repair")
    parser.add_argument("--lef", type=Path, action="append",
                        help="LEF file (repeat); default the platform's cell and register file LEFs")
    parser.add_argument("--top", default="spmv_engine")
    parser.add_argument("--rule", choices=["feeds", "fed-by"], default="feeds",
                        help="unit of unnamed logic: of the registers it feeds (default) or is fed by")
    parser.add_argument("--output", type=Path, help="also write the tables to this file")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef or default_lefs())
        if not arguments.design.is_file():
            raise SplitError(f"missing file {arguments.design}")
        if arguments.design.suffix == ".def":
            design = read_def(arguments.design)
        elif arguments.design.suffix == ".v":
            design = read_netlist(arguments.design, arguments.top, masters)
            if arguments.synthesis:
                raise SplitError("--synthesis goes with a routed DEF")
        else:
            raise SplitError(f"{arguments.design}: neither .def nor .v")
        synthesis = read_netlist(arguments.synthesis, arguments.top, masters) if arguments.synthesis else None
        lines = report(design, masters, sites, arguments.rule, synthesis, str(arguments.design))
    except (SplitError, OSError) as error:
        print(f"area_split: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    text = "\n".join(lines).rstrip() + "\n"
    sys.stdout.write(text)
    if arguments.output:
        arguments.output.write_text(text)


if __name__ == "__main__":
    main()
