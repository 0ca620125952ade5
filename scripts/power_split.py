#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power split by class of cell
# ============================================================================

import argparse
import csv
import gzip
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_triage import UNIT_ORDER, unit_of  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

LIBRARY_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBRARY_FLAVOURS = ["RVT", "LVT", "SLVT"]

PHYSICAL     = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_NAME   = re.compile(r"^(clkbuf|clkload)")
MEMORY_CLOCK = re.compile(r"^clkbuf_memory_")
HOLD_BUFFER  = re.compile(r"^hold\d+$")
SPARE        = re.compile(r"^spare_\d+_")
PORT_BUFFER  = re.compile(r"^(input\d+|output\d+|scan_out_gate_\d+)$")

# Each register file clock pin and the enable sampled on it
MEMORY_ENABLES = {"rclk": "ren_in", "wclk": "wen_in"}

# Test, clock and reset pins say nothing about the unit that logic serves
SIDE_PINS = {"SE", "SI", "CLK", "RESETN", "SETN"}

# Rows of the table: key, label
CLASSES = [
    ("memory_rclk",     "Register files, read clock pins (rclk)"),
    ("memory_wclk",     "Register files, write clock pins (wclk)"),
    ("memory_rest",     "Register files, other pins and leakage"),
    ("memory_estimate", "Register files, fixed estimate"),
    ("tree",            "Clock tree buffers"),
    ("memory_clock",    "Memory clock buffers (clkbuf_memory_*)"),
    ("clock_gate",      "Clock gates"),
    ("flop_clock",      "Flop clock pins"),
    ("flop",            "Flops, rest"),
    ("combinational",   "Combinational logic"),
    ("hold",            "Hold buffers"),
    ("spare",           "Spare cells"),
    ("physical",        "Fill, taps and decaps"),
]
CLASS_KEYS = [key for key, _ in CLASSES]

# The annotation loop that closes every activity file
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


class SplitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise SplitError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(\\\n)|(/\*.*?\*/)|(\n)|([ \t\r]+)|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise SplitError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        if match.group(3):
            if tokens and tokens[-1] != "\n":
                tokens.append("\n")
        elif match.group(5):
            tokens.append(match.group(5))
    if position != len(text):
        raise SplitError(f"{path}: unreadable text at offset {position}")
    return tokens


def parse_liberty(text, path):
    tokens = liberty_tokens(text, path)
    index = 0

    def skip_lines():
        nonlocal index
        while index < len(tokens) and tokens[index] == "\n":
            index += 1

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal index
        values = []
        index += 1
        while tokens[index] != ")":
            if tokens[index] not in (",", "\n"):
                values.append(word(tokens[index]))
            index += 1
        index += 1
        return values

    def body(group):
        nonlocal index
        while True:
            skip_lines()
            name = tokens[index]
            index += 1
            if name == "}":
                return
            if tokens[index] == ":":
                index += 1
                parts = []
                while tokens[index] not in (";", "\n", "}"):
                    parts.append(word(tokens[index]))
                    index += 1
                if tokens[index] != "}":
                    index += 1
                group.attrs[name] = " ".join(parts)
            elif tokens[index] == "(":
                values = arguments()
                skip_lines()
                if tokens[index] == "{":
                    index += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[index] == ";":
                        index += 1
                    group.attrs.setdefault(name, values)
            else:
                raise SplitError(f"{path}: unexpected {tokens[index]!r} after {name!r}")

    try:
        skip_lines()
        kind = tokens[index]
        index += 1
        if kind != "library" or tokens[index] != "(":
            raise SplitError(f"{path}: no library group")
        library = Group(kind, arguments())
        skip_lines()
        if tokens[index] != "{":
            raise SplitError(f"{path}: no library body")
        index += 1
        body(library)
    except IndexError:
        raise SplitError(f"{path}: file ends inside a group") from None
    skip_lines()
    if index != len(tokens):
        raise SplitError(f"{path}: text after the library group")
    return library


def unit_value(text, unit_names, path):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in unit_names:
        raise SplitError(f"{path}: unknown unit {text!r}")
    return float(match.group(1)) * unit_names[match.group(2).lower()]


def numbers(values):
    return [float(item) for item in ",".join(values).replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, time_unit, path):
        template = templates.get(group.args[0]) if group.args else None
        self.values = numbers(group.attrs.get("values", []))
        index = group.attrs.get("index_1") or (template.attrs.get("index_1") if template else None)
        variable = template.attrs.get("variable_1") if template else None
        if "index_2" in group.attrs or (template is not None and "variable_2" in template.attrs):
            raise SplitError(f"{path}: two-dimensional power table on an input pin")
        if len(self.values) == 1 and not index:
            self.index = None
        elif index and variable == "input_transition_time" and len(numbers(index)) == len(self.values):
            self.index = [value * time_unit for value in numbers(index)]
        else:
            raise SplitError(f"{path}: unreadable power table {group.kind}")

    def at(self, slew):
        if self.index is None:
            return self.values[0]
        points = list(zip(self.index, self.values))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if slew <= x1 or (x1, y1) == points[-1]:
                return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
        return self.values[0]


class Condition:
    """A Liberty when expression, as a probability over independent pin duties."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text, path):
        self.text = text
        self.tokens = []
        for name, constant, operator in self.TOKEN.findall(text):
            if operator and operator not in "!'*&+|^()":
                raise SplitError(f"{path}: unreadable condition {text!r}")
            self.tokens.append(name or constant or operator)
        self.position = 0
        self.tree = self.expression()
        if self.position != len(self.tokens):
            raise SplitError(f"{path}: unreadable condition {text!r}")
        self.pins = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expression(self):
        node = self.term()
        while self.peek() in ("+", "|", "^"):
            operator = self.tokens[self.position]
            self.position += 1
            node = ("or" if operator != "^" else "xor", node, self.term())
        return node

    def term(self):
        node = self.factor()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^")):
            if self.peek() in ("*", "&"):
                self.position += 1
            node = ("and", node, self.factor())
        return node

    def factor(self):
        token = self.peek()
        self.position += 1
        if token == "!":
            node = ("not", self.factor())
        elif token == "(":
            node = self.expression()
            if self.peek() != ")":
                raise SplitError(f"unbalanced condition {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise SplitError(f"unreadable condition {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def value(self, node, state):
        kind = node[0]
        if kind == "pin":
            return state[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.value(node[1], state)
        left, right = self.value(node[1], state), self.value(node[2], state)
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    def probability(self, duties):
        total = 0.0
        for bits in range(1 << len(self.pins)):
            state = {pin: bool(bits >> k & 1) for k, pin in enumerate(self.pins)}
            weight = 1.0
            for pin, high in state.items():
                weight *= duties[pin] if high else 1.0 - duties[pin]
            if weight and self.value(self.tree, state):
                total += weight
        return total


class PinPower:
    def __init__(self, group, templates, time_unit, path):
        when = group.attrs.get("when")
        self.condition = Condition(when, path) if when else None
        self.rise = self.fall = None
        for table in group.groups:
            if table.kind == "rise_power":
                self.rise = Table(table, templates, time_unit, path)
            elif table.kind == "fall_power":
                self.fall = Table(table, templates, time_unit, path)

    # Energy a transition: rise and fall averaged, as the timer counts it
    def energy(self, slew):
        rise = self.rise.at(slew) if self.rise else 0.0
        fall = self.fall.at(slew) if self.fall else 0.0
        return (rise + fall) / 2


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.buses = {}
        self.power = defaultdict(list)
        self.sequential = False
        self.clock_gate = False
        self.energy_unit = None
        self.capacitance = {}
        self.voltage = None

    def pin(self, name):
        if name in self.directions:
            return name
        base = re.sub(r"\[\d+\]$", "", name)
        return base if base in self.buses else None

    def pin_energy(self, pin, slew, duties):
        energy = 0.0
        for power in self.power[pin]:
            share = power.condition.probability(duties) if power.condition else 1.0
            energy += power.energy(slew) * share
        return energy * self.energy_unit


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(read_text(path), path)
        time_unit = unit_value(library.attrs.get("time_unit", ""), {"ps": 1e-12, "ns": 1e-9}, path)
        voltage = unit_value(library.attrs.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3}, path)
        load = library.attrs.get("capacitive_load_unit")
        if not isinstance(load, list) or len(load) != 2:
            raise SplitError(f"{path}: no capacitive_load_unit")
        capacitance = float(load[0]) * {"ff": 1e-15, "pf": 1e-12}[load[1].lower()]
        templates = {group.args[0]: group for group in library.groups
                     if group.kind.endswith("_template") and group.args}
        for group in library.children("cell"):
            cell = Cell(group.args[0])
            cell.energy_unit = capacitance * voltage * voltage
            cell.voltage = float(library.attrs.get("nom_voltage", "nan")) * voltage
            cell.sequential = bool(group.children("ff") or group.children("latch")
                                   or group.children("memory"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attrs
            pins = [(pin, False) for pin in group.children("pin")]
            pins += [(bus, True) for bus in group.children("bus")]
            for pin, is_bus in pins:
                name = pin.args[0]
                cell.directions[name] = pin.attrs.get("direction", "")
                if "capacitance" in pin.attrs:
                    cell.capacitance[name] = float(pin.attrs["capacitance"]) * capacitance
                if is_bus:
                    cell.buses[name] = True
                if pin.attrs.get("clock") == "true":
                    cell.clock_pins.add(name)
                for power in pin.children("internal_power"):
                    if pin.attrs.get("direction") == "input":
                        cell.power[name].append(PinPower(power, templates, time_unit, path))
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        return report["name"], float(figures["power_mw"]), figures
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise SplitError(f"{path}: no power figure ({error})") from None


def read_instances(run):
    path = run / "power" / "instances.tsv"
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise SplitError(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise SplitError(f"{path}:{number}: unreadable line {line[:80]!r}") from None
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise SplitError(f"{path}:{number}: parts do not add up to the total")
        if fields[0] in instances:
            raise SplitError(f"{path}:{number}: instance {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    pins = defaultdict(dict)
    ports = {}
    body = len(lines) - len(ACTIVITY_TRAILER)
    if lines[body:] != ACTIVITY_TRAILER:
        raise SplitError(f"{path}: the annotation loop at the end is missing or changed")
    for number, line in enumerate(lines[:body], 1):
        match = pattern.match(line)
        try:
            if not match:
                raise ValueError
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise SplitError(f"{path}:{number}: unreadable line {line[:80]!r}") from None
        name = plain(match.group(1))
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            pins[instance][pin] = (density, duty)
        else:
            ports[name] = (density, duty)
    return pins, ports


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_config(name, config):
    path = Path(config) if config else ROOT / "signoff" / f"{name}.toml"
    try:
        own = tomllib.loads(read_text(path))
        merged = {}
        for include in own.get("include", []):
            merge(merged, tomllib.loads(read_text(ROOT / include)))
    except tomllib.TOMLDecodeError as error:
        raise SplitError(f"unreadable configuration: {error}") from None
    merge(merged, own)
    return path, merged


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise SplitError(f"{path}: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = read_text(path)
    components = {}
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+")
    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise SplitError(f"{path}: unreadable component {statement[:80]!r}")
        where = placement.search(statement)
        location = (int(where.group(1)) / 1000, int(where.group(2)) / 1000) if where else None
        components[plain(words[1])] = (words[2], location)

    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in def_section(text, "NETS", path):
        head = statement.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise SplitError(f"{path}: unreadable net {statement[:80]!r}")
        pins = [(plain(instance), plain(pin)) for instance, pin in connection.findall(head)]
        rest = connection.sub("", head).split()
        if rest != words[:2]:
            raise SplitError(f"{path}: unreadable net {statement[:80]!r}")
        nets[plain(words[1])] = pins
    return components, nets


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def clock_network(components, nets, cells):
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def driver(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                found.append((instance, pin))
                continue
            cell = cells.get(components[instance][0])
            if cell is None:
                raise SplitError(f"clock net {net} reaches {instance}, whose cell has no Liberty view")
            if cell.directions.get(cell.pin(pin)) == "output":
                found.append((instance, pin))
        if len(found) != 1:
            raise SplitError(f"clock net {net} has {len(found)} drivers")
        return found[0]

    # Walk back from every clock pin through buffers to a gate or a clock port
    source_of = {}

    def source(net):
        path = []
        while net not in source_of:
            path.append(net)
            instance, pin = driver(net)
            if instance == "PIN":
                found = (pin, None)
                break
            cell = cells[components[instance][0]]
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            if cell.clock_gate:
                found = (instance, instance)
                break
            if cell.sequential or len(inputs) != 1:
                raise SplitError(f"clock net {net} is driven by {instance} ({cell.name}), not a buffer or gate")
            if (instance, inputs[0]) not in net_of:
                raise SplitError(f"clock cell {instance} has no net on {inputs[0]}")
            buffers.add(instance)
            net = net_of[(instance, inputs[0])]
        else:
            found = source_of[net]
        for step in path:
            source_of[step] = found
        return found

    buffers = set()
    gates = set()
    roots = set()
    for instance, (master, _) in components.items():
        cell = cells.get(master)
        for pin in sorted(cell.clock_pins) if cell else ():
            if (instance, pin) not in net_of:
                continue
            name, gate = source(net_of[(instance, pin)])
            if gate:
                gates.add(gate)
            else:
                roots.add(name)
    return buffers, gates, roots, net_of, source_of


# ----------------------------------------------------------------------------
# Units of unnamed logic
# ----------------------------------------------------------------------------

def assign_units(components, nets, cells, fixed):
    units = dict(fixed)
    upstream = defaultdict(set)
    downstream = defaultdict(set)
    for pins in nets.values():
        drivers, loads = [], []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = cells.get(components[instance][0])
            if cell is None:
                continue
            direction = cell.directions.get(cell.pin(pin))
            if direction == "output":
                drivers.append(instance)
            elif pin not in SIDE_PINS:
                loads.append(instance)
        for source in drivers:
            for load in loads:
                upstream[load].add(source)
                downstream[source].add(load)

    # Logic takes the unit of the registers it feeds, else of those feeding it
    for links in (upstream, downstream):
        frontier = [name for name, unit in units.items() if unit in UNIT_ORDER]
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in links.get(name, ()):
                    if units.get(other) is None:
                        votes[other][units[name]] += 1
            frontier = []
            for name, counter in votes.items():
                ranked = sorted(counter.items(), key=lambda item: (-item[1], UNIT_ORDER.index(item[0])))
                units[name] = ranked[0][0]
                frontier.append(name)
    return {name: unit or "untraced" for name, unit in units.items()}


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def default_liberty(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SplitError("FLOW_HOME is not set, so the cell libraries cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = []
    for family in LIBRARY_FAMILIES:
        for flavour in LIBRARY_FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise SplitError(f"no {family} {flavour} TT library in {folder}")
            paths.append(found[-1])
    for macro in config.get("macro", []):
        typical = macro.get("lib", {}).get("typical")
        if not typical:
            raise SplitError(f"macro {macro.get('name')} has no typical Liberty view in the configuration")
        paths.append(Path(os.path.expandvars(typical)))
    return paths


def split(args):
    run = Path(args.run)
    name, power_mw, figures = read_report(run)
    config_path, config = read_config(name, args.config)
    def_path = Path(args.def_file or ROOT / config.get("files", {}).get("def", ""))
    if not def_path.is_file():
        raise SplitError(f"missing file {def_path}")
    estimates = config.get("power", {}).get("macro_mw", {})
    macros = {macro.get("name") for macro in config.get("macro", [])}

    instances = read_instances(run)
    activity, _ = read_activity(run)
    components, nets = read_def(def_path)
    cells = read_liberty([Path(path) for path in args.liberty] if args.liberty else default_liberty(config))

    missing = sorted(set(instances) - set(components))
    extra = sorted(set(components) - set(instances))
    if missing or extra:
        raise SplitError(f"the DEF and the power table differ: {len(missing)} instances not in the DEF "
                         f"({', '.join(missing[:3])}), {len(extra)} components without power "
                         f"({', '.join(extra[:3])})")
    for instance, (master, *_) in instances.items():
        if components[instance][0] != master:
            raise SplitError(f"{instance} is {master} in the power table, {components[instance][0]} in the DEF")

    buffers, gates, roots, net_of, source_of = clock_network(components, nets, cells)
    slew = args.clock_slew_ps * 1e-12

    def pin_activity(instance, pin):
        value = activity.get(instance, {}).get(pin)
        if value is None:
            raise SplitError(f"no activity for {instance}.{pin}")
        return value

    def pin_power(instance, cell, pin, density=None):
        needed = set()
        for power in cell.power[pin]:
            if power.condition:
                needed.update(power.condition.pins)
        duties = {other: pin_activity(instance, other)[1] for other in needed}
        if density is None:
            density = pin_activity(instance, pin)[0]
        return cell.pin_energy(pin, slew, duties) * density

    # Switching power of a clock buffer's load pins alone, from their Liberty
    # capacitance; the rest of its switching is the wire
    def pin_load(instance, cell):
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if len(outputs) != 1 or (instance, outputs[0]) not in net_of:
            raise SplitError(f"clock buffer {instance} has no single output net")
        load = 0.0
        for sink, pin in nets[net_of[(instance, outputs[0])]]:
            if sink in ("PIN", instance):
                continue
            sink_cell = cells.get(components[sink][0])
            base = sink_cell.pin(pin) if sink_cell else None
            if base not in (sink_cell.capacitance if sink_cell else {}):
                raise SplitError(f"no Liberty capacitance for {sink}/{pin} on a clock net")
            load += sink_cell.capacitance[base]
        return 0.5 * load * cell.voltage ** 2 * pin_activity(instance, outputs[0])[0]

    rows = {key: [0, 0.0, 0.0, 0.0] for key in CLASS_KEYS}
    class_of = {}
    parts = defaultdict(lambda: defaultdict(float))
    memories = []
    idle_checks = []
    clocked = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    tree_cells = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    signoff_groups = defaultdict(float)

    def book(key, instance, internal, switching, leakage):
        row = rows[key]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        parts[instance][key] += (internal + switching + leakage) * 1e3

    for instance, (master, internal, switching, leakage) in instances.items():
        cell = cells.get(master)
        total = (internal + switching + leakage) * 1e3
        if PHYSICAL.match(master):
            if internal or switching or leakage:
                raise SplitError(f"{instance} ({master}) is a physical cell with power")
            book("physical", instance, 0.0, 0.0, 0.0)
            class_of[instance] = "physical"
            continue
        if cell is None:
            raise SplitError(f"{instance}: no Liberty view of {master}, so it cannot be classified")

        if master in macros:
            clock_power = {pin: pin_power(instance, cell, pin) for pin in sorted(cell.clock_pins)}
            if set(clock_power) != set(MEMORY_ENABLES):
                raise SplitError(f"{master} has clock pins {sorted(clock_power)}, not rclk and wclk")
            scalar = bus = 0.0
            for pin, (density, _) in activity.get(instance, {}).items():
                base = cell.pin(pin)
                if base is None:
                    raise SplitError(f"activity names a pin {pin} that {master} lacks")
                if base in cell.clock_pins or base not in cell.power:
                    continue
                if base in cell.buses:
                    bus += pin_power(instance, cell, base, density)
                else:
                    scalar += pin_power(instance, cell, base, density)
            rest = internal - sum(clock_power.values())

            # The timer charges no internal power to bus pins, so the rest must
            # be the scalar enables alone
            if abs(rest - scalar) > 0.02 * abs(scalar) + 1e-9:
                raise SplitError(f"{instance}: internal power less the clock pins is {rest * 1e3:.4f} mW, "
                                 f"the Liberty gives {scalar * 1e3:.4f} mW on the enable pins")
            book("memory_rclk", instance, clock_power["rclk"], 0.0, 0.0)
            book("memory_wclk", instance, clock_power["wclk"], 0.0, 0.0)
            book("memory_rest", instance, rest, switching, leakage)
            estimate = float(estimates.get(master, 0.0))
            book("memory_estimate", instance, estimate * 1e-3, 0.0, 0.0)
            signoff_groups["macro"] += total + estimate
            memories.append({
                "instance": instance,
                "rclk_per_s": pin_activity(instance, "rclk")[0],
                "wclk_per_s": pin_activity(instance, "wclk")[0],
                "read_duty": pin_activity(instance, MEMORY_ENABLES["rclk"])[1],
                "write_duty": pin_activity(instance, MEMORY_ENABLES["wclk"])[1],
                "rclk_mw": clock_power["rclk"] * 1e3,
                "wclk_mw": clock_power["wclk"] * 1e3,
                "enables_mw": rest * 1e3,
                "bus_mw": bus * 1e3,
            })
            class_of[instance] = "memory"
            continue

        if SPARE.match(instance):
            key = "spare"
            signoff_groups["sequential" if cell.sequential else "combinational"] += total
        elif cell.clock_gate:
            key = "clock_gate"
            signoff_groups["clock"] += total
        elif instance in buffers or CLOCK_NAME.match(instance):
            key = "memory_clock" if MEMORY_CLOCK.match(instance) else "tree"
            signoff_groups["clock"] += total
            kind = "leaf" if instance.startswith("clkbuf_leaf_") else (
                "memory" if key == "memory_clock" else "trunk")
            entry = tree_cells[(kind, master)]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += pin_load(instance, cell) * 1e3
        elif cell.sequential:
            pins = sorted(cell.clock_pins)
            if len(pins) != 1:
                raise SplitError(f"{instance} ({master}) has {len(pins)} clock pins")
            density = pin_activity(instance, pins[0])[0]
            clock_pin = pin_power(instance, cell, pins[0])
            book("flop_clock", instance, clock_pin, 0.0, 0.0)
            book("flop", instance, internal - clock_pin, switching, leakage)
            signoff_groups["sequential"] += total
            class_of[instance] = "flop"
            clock_source, gate = source_of.get(net_of.get((instance, pins[0])), ("unclocked", None))
            if gate is None:
                clock_source = f"{clock_source}, {unit_of(instance) or 'other'}"
            entry = clocked[clock_source]
            entry[0] += 1
            entry[1] += clock_pin * 1e3
            entry[2] += (internal - clock_pin + switching + leakage) * 1e3
            entry[3] += density
            others = [value[0] for pin, value in activity.get(instance, {}).items() if pin not in cell.clock_pins]
            if density and not any(others):
                idle_checks.append((internal, clock_pin))
            continue
        elif HOLD_BUFFER.match(instance):
            key = "hold"
            signoff_groups["combinational"] += total
        else:
            key = "combinational"
            signoff_groups["combinational"] += total
        book(key, instance, internal, switching, leakage)
        class_of[instance] = key

    unclassified = sorted(set(instances) - set(class_of))
    if unclassified:
        raise SplitError(f"{len(unclassified)} instances unclassified, such as {unclassified[0]}")

    # Flops whose other pins never toggle draw only their clock pin's power,
    # which checks the clock-pin figure against the timer's own
    worst = max((abs(clock - internal) / internal for internal, clock in idle_checks if internal), default=0.0)
    if worst > 0.05:
        raise SplitError(f"flop clock-pin power is {100 * worst:.1f}% off the timer's on an idle flop")

    counted = sum(sum(row[1:]) for row in rows.values())
    if abs(counted - power_mw) > 0.01:
        raise SplitError(f"the classes add up to {counted:.4f} mW, sign-off gives {power_mw:.4f} mW")

    # Units: hierarchical names, then the logic that feeds them
    fixed = {}
    for instance, key in class_of.items():
        if key == "physical":
            continue
        if key == "spare":
            fixed[instance] = "spares"
        elif key in ("tree", "memory_clock"):
            fixed[instance] = "clock"
        elif PORT_BUFFER.match(instance):
            fixed[instance] = "ports"
        else:
            fixed[instance] = unit_of(instance)
    units = assign_units(components, nets, cells, fixed)
    hold = hold_buffers(components, nets, net_of, cells, class_of, units, instances)

    return {
        "name": name, "run": run, "def": def_path, "config": config_path,
        "power_mw": power_mw, "figures": figures, "rows": rows, "counted": counted,
        "memories": memories, "buffers": buffers, "gates": gates, "roots": roots,
        "idle_checks": idle_checks, "parts": parts, "units": units, "hold": hold,
        "slew_ps": args.clock_slew_ps, "instance_count": len(instances), "clocked": clocked,
        "tree_cells": tree_cells, "signoff_groups": signoff_groups,
        "named_clock": {name for name in instances if CLOCK_NAME.match(name)},
    }


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

def hold_buffers(components, nets, net_of, cells, class_of, units, instances):
    def pin_net(instance, direction):
        cell = cells[components[instance][0]]
        pins = [pin for pin, kind in cell.directions.items() if kind == direction]
        if len(pins) != 1 or (instance, pins[0]) not in net_of:
            raise SplitError(f"hold buffer {instance} has no single {direction} net")
        return net_of[(instance, pins[0])]

    def describe(instance, pin):
        if instance == "PIN":
            return "ports", "port " + re.sub(r"\[\d+\]$", "", pin)
        kind = class_of.get(instance)
        unit = units.get(instance, "untraced")
        if kind == "memory":
            return unit, "memory " + re.sub(r"\[\d+\]$", "", pin)
        if kind == "flop":
            return unit, f"flop {pin}"
        if PORT_BUFFER.match(instance):
            return "ports", "port buffer"
        return unit, "logic"

    def driver(net, own):
        for instance, pin in nets[net]:
            if instance == own:
                continue
            if instance == "PIN":
                return instance, pin
            cell = cells.get(components[instance][0])
            if cell and cell.directions.get(cell.pin(pin)) == "output":
                return instance, pin
        raise SplitError(f"net {net} into hold buffer {own} has no driver")

    groups = Counter()
    power = defaultdict(float)
    longest = 0
    for instance, key in class_of.items():
        if key != "hold":
            continue

        # Back to the first buffer of the chain, then its source
        head, depth = instance, 1
        while True:
            source = driver(pin_net(head, "input"), head)
            if class_of.get(source[0]) != "hold":
                break
            head, depth = source[0], depth + 1
        origin = describe(*source)

        # On to the end of the chain
        tail = instance
        while True:
            sinks = [pin for pin in nets[pin_net(tail, "output")] if pin[0] != tail]
            if len(sinks) == 1 and class_of.get(sinks[0][0]) == "hold":
                tail, depth = sinks[0][0], depth + 1
                continue
            break
        longest = max(longest, depth)
        ends = {describe(*sink) for sink in sinks if class_of.get(sink[0]) != "hold"}
        if not sinks:
            raise SplitError(f"hold buffer {instance} drives nothing")
        end = sorted(ends)[0] if len(ends) == 1 else ("several", "several loads")
        groups[(origin[1], end[0], end[1])] += 1
        power[(origin[1], end[0], end[1])] += sum(instances[instance][1:]) * 1e3
    return groups, power, longest


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def report(result, out):
    rows, power_mw = result["rows"], result["power_mw"]
    write = out.write
    write(f"Power split of {result['name']} ({result['run']})\n")
    write(f"Layout {result['def']}, configuration {result['config']}\n")
    write(f"Workload {float(result['figures'].get('workload_ns', 0)):.1f} ns at TT, "
          f"power_mw {power_mw:.4f}\n\n")

    labels = dict(CLASSES)
    write(f"{'class':<48} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total':>9} {'share':>6}\n")
    for key in CLASS_KEYS:
        count, internal, switching, leakage = rows[key]
        if key == "spare" and not count:
            continue
        total = internal + switching + leakage
        write(f"{labels[key]:<48} {count:>6} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} "
              f"{total:>9.3f} {100 * total / power_mw:>5.1f}%\n")
    sums = [sum(row[k] for row in rows.values()) for k in (1, 2, 3)]
    write(f"{'Sum of classes':<48} {result['instance_count']:>6} {sums[0]:>9.3f} {sums[1]:>9.3f} "
          f"{sums[2]:>9.3f} {sum(sums):>9.3f}\n")
    write(f"{'Sign-off power_mw':<48} {'':>6} {'':>9} {'':>9} {'':>9} {power_mw:>9.3f}\n")
    write(f"Difference {result['counted'] - power_mw:+.6f} mW, limit 0.01 mW\n\n")

    figures = result["figures"]
    groups = result["signoff_groups"]
    write("Sign-off's own groups against the same cells, mW\n")
    for group in ("macro", "clock", "sequential", "combinational"):
        figure = float(figures.get(f"{group}_power_mw", float("nan")))
        write(f"  {group:<14} {groups[group]:>9.3f} {figure:>9.3f}\n")
    write("\n")

    estimate = rows["memory_estimate"][1]
    write(f"The fixed estimate is the configuration's macro_mw for each register file, {estimate:.1f} mW\n")
    write(f"in all. Flop clock pins are the Liberty CLK-pin internal energy at a {result['slew_ps']:.0f} ps\n")
    write("clock slew, its conditions weighted by the pins' duties, times each CLK pin's toggle rate.\n")
    write("The rest of each flop's power is under flops.\n")
    checks = result["idle_checks"]
    if checks:
        worst = max(abs(clock - internal) / internal for internal, clock in checks if internal)
        write(f"On {len(checks)} flops whose other pins never toggle, that figure is within "
              f"{100 * worst:.1f}% of the flop's internal power.\n")
    else:
        write("No flop with idle data pins was found to check that figure against.\n")
    named, traced = result["named_clock"], result["buffers"]
    write(f"Clock buffers: {len(named | traced)}, of which {len(named & traced)} named clkbuf or clkload "
          f"and traced from clock pins, {len(named - traced)} named only, {len(traced - named)} traced only. "
          f"Clock gates {len(result['gates'])}, roots {', '.join(sorted(result['roots']))}.\n\n")

    write("Register files on the workload\n")
    write(f"{'memory':<30} {'read':>7} {'write':>7} {'rclk':>9} {'wclk':>9} {'rclk':>7} {'wclk':>7} "
          f"{'idle':>7} {'enables':>8} {'buses':>7}\n")
    write(f"{'':<30} {'duty':>7} {'duty':>7} {'1/ns':>9} {'1/ns':>9} {'mW':>7} {'mW':>7} "
          f"{'mW':>7} {'mW':>8} {'mW':>7}\n")
    totals = defaultdict(float)
    for memory in sorted(result["memories"], key=lambda item: item["instance"]):
        idle = memory["rclk_mw"] * (1 - memory["read_duty"]) + memory["wclk_mw"] * (1 - memory["write_duty"])
        for key in ("rclk_mw", "wclk_mw", "enables_mw", "bus_mw"):
            totals[key] += memory[key]
        totals["idle"] += idle
        write(f"{memory['instance']:<30} {memory['read_duty']:>7.4f} {memory['write_duty']:>7.4f} "
              f"{memory['rclk_per_s'] * 1e-9:>9.4f} {memory['wclk_per_s'] * 1e-9:>9.4f} "
              f"{memory['rclk_mw']:>7.3f} {memory['wclk_mw']:>7.3f} {idle:>7.3f} "
              f"{memory['enables_mw']:>8.4f} {memory['bus_mw']:>7.4f}\n")
    write(f"{'all':<30} {'':>7} {'':>7} {'':>9} {'':>9} {totals['rclk_mw']:>7.3f} {totals['wclk_mw']:>7.3f} "
          f"{totals['idle']:>7.3f} {totals['enables_mw']:>8.4f} {totals['bus_mw']:>7.4f}\n")
    write("Duty is the fraction of time that ren_in or wen_in is high, and the clock rates count both\n")
    write("edges. Idle is the clock pins' power times (1 - duty), spent in cycles without the access.\n")
    write("Enables is the internal power left after the clock pins, equal to the Liberty's energy on\n")
    write("ren_in and wen_in. Buses is what the Liberty gives for the address, data and mask pins,\n")
    write("which the timer does not count and which is left out of every figure above.\n\n")

    write("Flops by clock source, mW (a gate, or a clock port and the unit for the free-running tree)\n")
    write(f"{'source':<44} {'flops':>6} {'clock pins':>10} {'rest':>8} {'clock on':>9}\n")
    for source, (count, clock_pin, rest, density) in sorted(result["clocked"].items(),
                                                            key=lambda item: -item[1][1]):
        base = 4e8 if source.startswith("ring_clk") else 2e9
        write(f"{source:<44} {count:>6} {clock_pin:>10.3f} {rest:>8.3f} {density / count / base:>9.3f}\n")
    write("Clock on is the mean CLK toggle rate over the source port's own rate (clk 2/ns, ring_clk 0.4/ns).\n\n")

    write("Clock buffers by kind and cell, mW (pin load: the switching of the load pins' Liberty capacitance)\n")
    write(f"{'kind':<8} {'cell':<24} {'count':>6} {'internal':>9} {'switching':>9} {'pin load':>9} {'wire':>7}\n")
    sums = [0, 0.0, 0.0, 0.0]
    for (kind, master), (count, internal, switching, pins) in sorted(result["tree_cells"].items()):
        sums = [sums[0] + count, sums[1] + internal, sums[2] + switching, sums[3] + pins]
        write(f"{kind:<8} {master:<24} {count:>6} {internal:>9.3f} {switching:>9.3f} {pins:>9.3f} "
              f"{switching - pins:>7.3f}\n")
    write(f"{'all':<8} {'':<24} {sums[0]:>6} {sums[1]:>9.3f} {sums[2]:>9.3f} {sums[3]:>9.3f} "
          f"{sums[2] - sums[3]:>7.3f}\n\n")

    units = result["units"]
    groups = ["flop_clock", "flop", "combinational", "hold", "clock_gate"]
    headings = {"flop_clock": "flop clocks", "flop": "flops", "combinational": "combinational",
                "hold": "hold buffers", "clock_gate": "clock gates"}
    by_unit = defaultdict(lambda: defaultdict(float))
    for instance, shares in result["parts"].items():
        for key, value in shares.items():
            if key in groups:
                by_unit[units.get(instance, "untraced")][key] += value
    write("Logic by unit, mW (unnamed cells take the unit of the registers they feed)\n")
    write(f"{'unit':<12}" + "".join(f"{headings[key]:>15}" for key in groups) + f"{'total':>10}\n")
    for unit in [unit for unit in UNIT_ORDER + ["clock", "untraced"] if unit in by_unit]:
        write(f"{unit:<12}" + "".join(f"{by_unit[unit][key]:>15.3f}" for key in groups)
              + f"{sum(by_unit[unit].values()):>10.3f}\n")
    write("\n")

    hold_groups, hold_power, longest = result["hold"]
    write(f"Hold buffers: {rows['hold'][0]}, {sum(rows['hold'][1:]):.3f} mW, chains of up to {longest}\n")
    by_path = defaultdict(lambda: [0, 0.0])
    by_end = defaultdict(lambda: [0, 0.0])
    for (origin, unit, end), count in hold_groups.items():
        path = (origin, end)
        by_path[path][0] += count
        by_path[path][1] += hold_power[(origin, unit, end)]
        by_end[unit][0] += count
        by_end[unit][1] += hold_power[(origin, unit, end)]
    write(f"{'from':<22} {'to':<24} {'buffers':>8} {'mW':>7}\n")
    for (origin, end), (count, power) in sorted(by_path.items(), key=lambda item: -item[1][0]):
        write(f"{origin:<22} {end:<24} {count:>8} {power:>7.3f}\n")
    write(f"\n{'unit of the end':<22} {'buffers':>8} {'mW':>7}\n")
    for unit, (count, power) in sorted(by_end.items(), key=lambda item: -item[1][0]):
        write(f"{unit:<22} {count:>8} {power:>7.3f}\n")


def write_csv(result, path):
    labels = dict(CLASSES)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "label", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for key in CLASS_KEYS:
            count, internal, switching, leakage = result["rows"][key]
            writer.writerow([key, labels[key], count, f"{internal:.6f}", f"{switching:.6f}",
                             f"{leakage:.6f}", f"{internal + switching + leakage:.6f}"])
        writer.writerow(["power_mw", "sign-off power_mw", "", "", "", "", f"{result['power_mw']:.6f}"])
        writer.writerow([])
        writer.writerow(["memory", "read_duty", "write_duty", "rclk_per_s", "wclk_per_s", "rclk_mw", "wclk_mw"])
        for memory in sorted(result["memories"], key=lambda item: item["instance"]):
            writer.writerow([memory["instance"], memory["read_duty"], memory["write_duty"],
                             memory["rclk_per_s"], memory["wclk_per_s"],
                             f"{memory['rclk_mw']:.6f}", f"{memory['wclk_mw']:.6f}"])


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power by class of cell.")
    parser.add_argument("--run", required=True, help="sign-off output folder, build/signoff/NAME")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: the configuration's)")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/NAME.toml)")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeated (default: ASAP7 at TT)")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0,
                        help="clock slew at which flop clock-pin energy is read")
    parser.add_argument("--csv", help="also write the class and memory tables as CSV")
    parser.add_argument("--out", help="also write the text report to this file")
    args = parser.parse_args()

    try:
        result = split(args)
    except SplitError as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        return 1

    report(result, sys.stdout)
    if args.out:
        with open(args.out, "w") as handle:
            report(result, handle)
    if args.csv:
        write_csv(result, args.csv)
    print(f"power_split: PASS {result['counted']:.3f} mW in classes against {result['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
