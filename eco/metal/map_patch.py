#!/usr/bin/env python3
# ============================================================================
# map_patch.py : anchors and simulated check of the metal patch
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from patch_netlist import MASK, SEQUENTIAL, Netlist, Simulation, endpoints, read_library, register_name  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
SUFFIX = "_ASAP7_75t_L"


def fail(message):
    print(f"map_patch: {message}", file=sys.stderr)
    sys.exit(1)


class SparseSimulation(Simulation):
    # Ports matched by the pattern are mostly 0, so that a wide compare such
    # as a ring address decode is met often enough to be simulated
    def __init__(self, directions, functions, seed, sparse):
        super().__init__(directions, functions, seed)
        self.sparse = re.compile(sparse) if sparse else None

    def leaf(self, key):
        if key not in self.leaves and self.sparse and key[0] == "port" and self.sparse.fullmatch(key[1]):
            value = MASK
            for _ in range(4):
                value &= super().leaf(("sparse", key[1], _))
            self.leaves[key] = value
        return super().leaf(key)


def read_patch(path):
    patch = {"anchors": {}, "groups": []}
    group = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "anchor" and len(words) >= 3:
            patch["anchors"][words[1]] = " ".join(words[2:])
        elif words[0] == "near" and len(words) == 2:
            group = {"near": words[1], "gates": [], "endpoint": None}
            patch["groups"].append(group)
        elif words[0] == "gate" and group is not None and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            group["gates"].append((words[1], words[2], pins))
        elif words[0] == "endpoint" and group is not None and len(words) == 4:
            group["endpoint"] = (words[1], words[2], words[3])
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return patch


def word_of(expression, simulation):
    # p:PORT and r:REGISTER stand for the leaves that both netlists share
    def leaf(match):
        kind, name = match.group(1), match.group(2)
        key = ("port", name) if kind == "p" else ("register", name)
        return f"leaves[{key!r}]"
    code = re.sub(r"\b([pr]):([A-Za-z_][A-Za-z0-9_.]*(?:\[\d+\])?)", leaf, expression)
    if re.search(r"[^ ()~&|\[\]'\"A-Za-z0-9_.,]", code):
        fail(f"cannot read the function '{expression}'")
    leaves = {}
    for kind, name in re.findall(r"\b([pr]):([A-Za-z_][A-Za-z0-9_.]*(?:\[\d+\])?)", expression):
        key = ("port", name) if kind == "p" else ("register", name)
        leaves[key] = 0 if key == ("port", "scan_en") else simulation.leaf(key)
    return eval(code, {}, {"leaves": leaves}) & MASK


def register_instance(netlist, register):
    found = [name for name in netlist.cells if register_name(name) == register]
    if len(found) != 1:
        fail(f"{len(found)} registers named {register}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base", required=True, help="netlist of the base's routed database")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sparse", help="ports, as a pattern, that are mostly 0 in the simulation")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch = read_patch(args.patch)
    simulation = SparseSimulation(*read_library(args.lib), args.seed, args.sparse)
    base = Netlist(args.base)
    new = Netlist(args.new)
    simulation.index(base)
    simulation.index(new)
    report = open(args.report, "w")

    # Endpoints that the RTL change moves
    base_points = endpoints(base, simulation)
    new_points = endpoints(new, simulation)
    changed = sorted(key for key in base_points.keys() & new_points.keys()
                     if base.value[base_points[key]] != new.value[new_points[key]])
    wanted = sorted((register, pin) for register, pin, _ in (g["endpoint"] for g in patch["groups"]))
    report.write(f"endpoints compared: {len(base_points.keys() & new_points.keys())}\n")
    report.write(f"endpoints changed by the RTL: {changed}\n")
    if changed != wanted:
        fail(f"the RTL changes {changed}, the patch {wanted}")

    # Cells in the old fan-in of each endpoint, back to registers and ports
    def old_cone(register, pin):
        instance = register_instance(base, register)
        cone, pending = set(), [base.connections[instance][pin]]
        while pending:
            net = pending.pop()
            driver = base.drivers.get(net)
            if driver is None or driver[0] in cone or SEQUENTIAL.match(base.cells[driver[0]]):
                continue
            cone.add(driver[0])
            pending += [n for p, n in base.connections[driver[0]].items()
                        if simulation.direction(base.cells[driver[0]], p) != "output"]
        return cone

    cone_of = {}
    for group in patch["groups"]:
        cone = old_cone(*group["endpoint"][:2])
        for _, _, pins in group["gates"]:
            for signal in pins.values():
                cone_of.setdefault(signal, set()).update(cone)

    # Anchors: every net of the base with the anchor's function that feeds
    # logic, and of those the ones that the old next state reads, if any, so
    # that the new path keeps the old one's buffers and hold
    by_word = collections.defaultdict(list)
    for net, value in base.value.items():
        by_word[value].append(net)
    anchors = {}
    for name, expression in patch["anchors"].items():
        word = word_of(expression, simulation)
        candidates = [net for net in by_word.get(word, [])
                      if any(not BUFFER.match(base.cells[load]) for load, _ in base.loads.get(net, []))]
        if not candidates:
            inverse = len(by_word.get(~word & MASK, []))
            fail(f"anchor {name} has no net of its function ({inverse} of the inverse)")
        feeding = [net for net in candidates
                   if any(load in cone_of.get(name, set()) for load, _ in base.loads.get(net, []))]
        anchors[name] = sorted(feeding or candidates)
        report.write(f"anchor {name}: {' '.join(anchors[name])}\n")

    # The patch simulated on the base against the patched synthesis
    for group in patch["groups"]:
        register, pin, output = group["endpoint"]
        instance = register_instance(base, register)
        values = {name: base.value[nets[0]] for name, nets in anchors.items()}
        values["old"] = base.value[base.connections[instance][pin]]
        values["tie_hi"] = MASK
        values["tie_lo"] = 0
        for gate, kind, pins in group["gates"]:
            cell = kind + SUFFIX
            function = simulation.functions.get(cell, {}).get("Y")
            if function is None:
                fail(f"no function for {cell}")
            inputs = {}
            for cell_pin, signal in pins.items():
                if signal not in values:
                    fail(f"gate {gate} reads {signal} before it is made")
                inputs[cell_pin] = values[signal]
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            values[gate] = eval(expression, {}, inputs) & MASK
        expected = new.value[new_points[(register, pin)]]
        if values[output] != expected:
            fail(f"the patch of {register}/{pin} differs from the patched synthesis")
        report.write(f"endpoint {register}/{pin}: patch equals the patched synthesis on {MASK.bit_length()} random states\n")

    with open(args.tcl, "w") as tcl:
        tcl.write("# Anchors of the metal patch, from map_patch.py\n")
        for name, nets in anchors.items():
            tcl.write(f"dict set metal_anchors {name} {{{' '.join(nets)}}}\n")
    report.close()
    print(f"map_patch: {len(anchors)} anchors, endpoints {wanted}")


if __name__ == "__main__":
    main()
