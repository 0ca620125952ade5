#!/usr/bin/env python3
# ============================================================================
# patch_netlist.py : logic patch onto a routed netlist
# ============================================================================

import argparse
import collections
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-F]+|\d+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[(){},;.:\[\]]|\S")


def fail(message):
    print(f"patch_netlist: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Liberty pin directions and functions
# ============================================================================

def read_library(paths):
    directions = collections.defaultdict(dict)
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell].setdefault(pin, match.group(1))
    return directions, functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]+", expression):
        fail(f"cannot read the function '{text}'")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    code = compile(expression, "function", "eval")
    return names, code


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.connections = {}
        self.parse(path)

    def parse(self, path):
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        module_seen = False
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                if module_seen:
                    fail(f"{path} holds more than one module")
                module_seen = True
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                names = [name for name in declaration if name != ","]
                if token != "wire":
                    for name in names:
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
                position = end + 1
            elif token == "assign":
                fail(f"{path}: assign statements are not handled")
            elif token == "endmodule":
                position += 1
            else:
                position = self.parse_instance(tokens, position, path)

    def parse_instance(self, tokens, position, path):
        cell = tokens[position]
        name = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            fail(f"{path}: unexpected '{tokens[position + 2]}' after {cell} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: unexpected '{tokens[position]}' in {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(token.lstrip("\\"))
                position += 1
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        if tokens[position + 1] != ";":
            fail(f"{path}: missing ';' after {name}")
        self.cells[name] = cell
        self.connections[name] = pins
        return position + 2


# ============================================================================
# Random simulation
# ============================================================================

# Every register output, input port and macro output takes the same random
# word in each netlist, and every gate is evaluated on all bits at once. A
# net whose word equals another's is taken to have its function; the
# equivalence check of the patched layout proves the result.
WIDTH = 2048
MASK = (1 << WIDTH) - 1


class Simulation:
    def __init__(self, directions, functions, seed):
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.random = random.Random(seed)
        self.leaves = {}

    def direction(self, cell, pin):
        direction = self.directions.get(cell, {}).get(pin.split("[")[0])
        if direction is None:
            fail(f"no direction for {cell}/{pin} in the Liberty files")
        return direction

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(WIDTH)
        return self.leaves[key]

    def index(self, netlist):
        drivers = {}
        loads = collections.defaultdict(list)
        for name, pins in netlist.connections.items():
            cell = netlist.cells[name]
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        netlist.drivers = drivers
        netlist.loads = loads
        netlist.value = {}
        sys.setrecursionlimit(200000)
        for net in list(drivers) + [port for port, kind in netlist.ports.items() if kind == "input"]:
            self.value_of(netlist, net)

    def value_of(self, netlist, net):
        known = netlist.value.get(net)
        if known is not None:
            return known
        if net in netlist.ports and netlist.ports[net] == "input":
            # Functional mode: scan_en is held at 0
            value = 0 if net == "scan_en" else self.leaf(("port", net))
        elif net not in netlist.drivers:
            value = self.leaf(("undriven", net))
        else:
            name, pin = netlist.drivers[net]
            cell = netlist.cells[name]
            if cell.startswith("fakeregfile"):
                value = self.leaf(("macro", name, pin))
            elif SEQUENTIAL.match(cell):
                # Q and QN of one register are each other's complement
                state = self.leaf(("register", register_name(name)))
                if pin == "QN":
                    value = ~state & MASK
                elif pin == "Q":
                    value = state
                else:
                    value = self.leaf(("clock", name, pin))
            elif TIE.match(cell):
                value = MASK if cell.startswith("TIEHI") else 0
            else:
                value = self.evaluate(netlist, name, cell, pin)
        netlist.value[net] = value
        return value

    def evaluate(self, netlist, name, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                fail(f"no function for {cell}/{pin}")
            self.compiled[key] = compile_function(text)
        names, code = self.compiled[key]
        inputs = {}
        for input_name in names:
            net = netlist.connections[name].get(input_name)
            if net is None:
                fail(f"{name} ({cell}) leaves input {input_name} open")
            inputs[input_name] = self.value_of(netlist, net)
        return eval(code, {}, inputs) & MASK


def net_name(text):
    # Brackets and dots in a net name read as bus bits and hierarchy in DEF
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def endpoints(netlist, simulation):
    """Data inputs of registers, macros and clock gates, and output ports"""
    found = {}
    for name, pins in netlist.connections.items():
        cell = netlist.cells[name]
        if not SEQUENTIAL.match(cell):
            continue
        for pin, net in pins.items():
            if simulation.direction(cell, pin) == "output" or pin in ("CLK", "SE", "SI", "rclk", "wclk"):
                continue
            found[(register_name(name), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            found[("port", port)] = port
    return found


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    simulation = Simulation(*read_library(args.lib), args.seed)
    new = Netlist(args.new)
    start = Netlist(args.start)
    simulation.index(new)
    simulation.index(start)

    if new.ports != start.ports:
        fail("the ports differ between the netlists; a port change is not an ECO of this kind")

    # Endpoints whose next state or value changed
    new_endpoints = endpoints(new, simulation)
    start_endpoints = endpoints(start, simulation)
    start_registers = {}
    for name, cell in start.cells.items():
        if SEQUENTIAL.match(cell):
            start_registers[register_name(name)] = name
    new_registers = {}
    for name, cell in new.cells.items():
        if SEQUENTIAL.match(cell) and register_name(name) not in start_registers:
            new_registers[register_name(name)] = name

    # An endpoint that reads a new register has changed, however rarely the
    # random words select that register
    reads_new = {}

    def reads_new_register(net):
        if net in reads_new:
            return reads_new[net]
        reads_new[net] = False
        name, pin = new.drivers.get(net, (None, None))
        if name is None:
            result = False
        elif SEQUENTIAL.match(new.cells[name]):
            result = register_name(name) in new_registers
        else:
            result = any(reads_new_register(input_net)
                         for input_pin, input_net in new.connections[name].items()
                         if simulation.direction(new.cells[name], input_pin) != "output")
        reads_new[net] = result
        return result

    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key not in start_endpoints:
            changed.append((key, net, "new"))
        elif start.value[start_endpoints[key]] != new.value[net]:
            changed.append((key, net, "changed"))
        elif reads_new_register(net):
            changed.append((key, net, "reads a new register"))
    for key in sorted(start_endpoints):
        if key not in new_endpoints and key[0] in {register_name(name) for name in new.cells}:
            fail(f"endpoint {key} of the routed netlist has no counterpart")

    # Routed nets by value, for reuse. A net that is nearly constant on the
    # random words is never reused, because a rare difference could hide
    # behind it; its gates are copied instead.
    # Of equal nets, the end of the longest buffer chain is taken, so that a
    # port's hold buffers also serve the new logic.
    def chain_length(net):
        length = 0
        while net in start.drivers and BUFFER.match(start.cells[start.drivers[net][0]]) and length < 64:
            net = start.connections[start.drivers[net][0]]["A"]
            length += 1
        return length

    least = WIDTH // 64
    by_value = {}
    for net, value in start.value.items():
        ones = bin(value).count("1")
        if least <= ones <= WIDTH - least and (net in start.drivers or start.ports.get(net) == "input"):
            if value not in by_value or chain_length(net) > chain_length(by_value[value]):
                by_value[value] = net

    added_cells = []
    added_nets = {}
    reused = set()

    def add_gate(cell, connections, origin, output_pin):
        instance = f"eco_cell_{len(added_cells)}"
        output_net = f"eco_net_{len(added_cells)}"
        connections = dict(connections)
        connections[output_pin] = output_net
        added_cells.append((instance, cell, connections, origin))
        return output_net

    def routed_net(net):
        """A net of the routed database with the new netlist's function"""
        if net in added_nets:
            return added_nets[net]
        value = new.value[net]
        name, pin = new.drivers.get(net, (None, None))
        if name is not None and register_name(name) in new_registers:
            result = net_name(f"eco_q_{register_name(name)}_{pin}")
        elif reads_new_register(net):
            result = copy_gate(name, pin)
        elif value in by_value:
            result = by_value[value]
            reused.add(result)
        elif (~value & MASK) in by_value:
            source = by_value[~value & MASK]
            reused.add(source)
            result = add_gate(args.inverter, {"A": source}, f"complement of {source}", "Y")
        elif name is None:
            fail(f"net {net} has no driver and no counterpart")
        else:
            result = copy_gate(name, pin)
        added_nets[net] = result
        return result

    def copy_gate(name, pin):
        cell = new.cells[name]
        if SEQUENTIAL.match(cell):
            fail(f"register output {name}/{pin} has no counterpart")
        connections = {}
        for input_pin, input_net in sorted(new.connections[name].items()):
            if simulation.direction(cell, input_pin) != "output":
                connections[input_pin] = routed_net(input_net)
        return add_gate(cell, connections, name, pin)

    targets = []
    for key, net, kind in changed:
        register, pin = key
        if register == "port":
            fail(f"output port {pin} changed; not handled")
        targets.append((register, pin, routed_net(net), kind))

    # Registers that the patch adds, named as in the new synthesis
    added_registers = []
    for register, instance in sorted(new_registers.items()):
        outputs = {}
        for pin, net in new.connections[instance].items():
            if simulation.direction(new.cells[instance], pin) == "output":
                outputs[pin] = net_name(f"eco_q_{register}_{pin}")
        clock = new.connections[instance].get("CLK")
        reference = clock_reference(new, instance, clock, start_registers)
        added_registers.append((instance, new.cells[instance], outputs, reference))

    # Tcl
    lines = ["# Generated by eco/patch_netlist.py from the two netlists below; do not edit",
             f"# new   {args.new}", f"# start {args.start}", ""]
    for instance, cell, outputs, reference in added_registers:
        lines.append(f"eco_register {{{instance}}} {cell} {{{reference}}}")
        for pin, net in sorted(outputs.items()):
            lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
    for instance, cell, connections, origin in added_cells:
        lines.append(f"eco_gate {instance} {cell}")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect {instance} {pin} {{{net}}}")
    for register, pin, net, kind in targets:
        if register in start_registers:
            lines.append(f"eco_reconnect {{{start_registers[register]}}} {pin} {{{net}}}")
        else:
            lines.append(f"eco_connect {{{new_registers[register]}}} {pin} {{{net}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Report
    with open(args.report, "w") as report:
        report.write("# Generated by eco/patch_netlist.py\n")
        report.write(f"random words           {WIDTH} bits, seed {args.seed}\n")
        report.write(f"endpoints compared     {len(new_endpoints)}\n")
        report.write(f"endpoints changed      {sum(1 for item in changed if item[2] != 'new')}\n")
        report.write(f"endpoints new          {sum(1 for item in changed if item[2] == 'new')}\n")
        report.write(f"registers added        {len(added_registers)}\n")
        report.write(f"gates added            {len(added_cells)}\n")
        report.write(f"routed nets reused     {len(reused)}\n")
        report.write("\n# endpoint  pin  kind\n")
        for (register, pin), net, kind in changed:
            report.write(f"{register}  {pin}  {kind}\n")
        report.write("\n# added gate  cell  from\n")
        for instance, cell, connections, origin in added_cells:
            report.write(f"{instance}  {cell}  {origin}\n")
        report.write("\n# added register  cell  clock taken as that of\n")
        for instance, cell, outputs, reference in added_registers:
            report.write(f"{instance}  {cell}  {reference}\n")
        report.write("\n# reused net\n")
        for net in sorted(reused):
            report.write(f"{net}\n")
    print(open(args.report).read().split("\n\n# added gate")[0])


def clock_reference(new, instance, clock, start_registers):
    """The existing register nearest in name that shares the new one's clock net"""
    best = None
    best_length = -1
    for other_instance, pin in new.loads.get(clock, []):
        register = register_name(other_instance)
        if pin != "CLK" or register not in start_registers:
            continue
        length = len(common_prefix(register, register_name(instance)))
        if length > best_length:
            best, best_length = start_registers[register], length
    if best is None:
        fail(f"no existing register shares the clock of {instance}")
    return best


def common_prefix(first, second):
    length = 0
    for one, two in zip(first, second):
        if one != two:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
