#!/usr/bin/env python3
# ============================================================================
# map_revision.py : anchors and simulated check of the release 1.7 patch
# ============================================================================

import argparse
import collections
import copy
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "eco"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "eco", "metal"))
from patch_netlist import MASK, SEQUENTIAL, Netlist, endpoints, read_library, register_name  # noqa: E402
from map_patch import SparseSimulation, register_instance, word_of  # noqa: E402

SUFFIX = "_ASAP7_75t_L"
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")


def fail(message):
    print(f"map_revision: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

def read_patch(path):
    patch = {"holds": {}, "anchors": {}, "edits": []}
    near = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "hold" and len(words) == 4:
            patch["holds"][words[1]] = (words[2], words[3])
        elif kind == "anchor" and len(words) >= 3:
            patch["anchors"][words[1]] = " ".join(words[2:])
        elif kind == "near" and len(words) == 2:
            near = words[1]
        elif kind == "gate" and near and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            patch["edits"].append(("gate", near, words[1], words[2], pins))
        elif kind == "connect" and len(words) == 4:
            patch["edits"].append(("connect", words[1], words[2], words[3]))
        elif kind == "moveloads" and len(words) == 3:
            patch["edits"].append(("moveloads", words[1], words[2]))
        elif kind == "reroute" and len(words) == 5:
            patch["edits"].append(("reroute", words[1], words[2], words[3], words[4]))
        elif kind == "tie" and len(words) == 2:
            patch["edits"].append(("tie", int(words[1])))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return patch


# ----------------------------------------------------------------------------
# Queries on the base
# ----------------------------------------------------------------------------

def drivers_of(netlist, directions):
    found = {}
    for name, pins in netlist.connections.items():
        cell = netlist.cells[name]
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin.split("[")[0]) == "output":
                found[net] = (name, pin)
    return found


def clock_root(netlist, drivers, net):
    # Back through the tree's buffers, inverters and gates to a port
    seen = set()
    while net not in netlist.ports:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        name, _ = drivers[net]
        if not CLOCK_CELL.match(netlist.cells[name]):
            return None
        pins = netlist.connections[name]
        net = pins.get("A", pins.get("CLK"))
    return net


def held_instance(base, directions, register, query, argument):
    if query == "register":
        return register_instance(base, argument)
    if query == "spare_flop":
        drivers = drivers_of(base, directions)
        found = [name for name, cell in base.cells.items()
                 if re.match(r"^spare_\d+_", name) and SEQUENTIAL.match(cell)
                 and clock_root(base, drivers, base.connections[name].get("CLK")) == argument]
        if len(found) != 1:
            fail(f"{len(found)} spare flops on {argument} for {register}")
        return found[0]
    fail(f"cannot read the query '{query}' for {register}")


def revision_ties(base, bit):
    ties = {}
    for name in base.cells:
        match = re.fullmatch(r"ring\.revision\.bits\[(\d+)\]\.(high|low)\.(value|other)_tie", name)
        if match and int(match.group(1)) == bit:
            ties[match.group(3)] = name
    if set(ties) != {"value", "other"}:
        fail(f"REVISION bit {bit} has no tie pair")
    return ties["value"], ties["other"]


def fan_in(netlist, directions, drivers, net):
    cone, pending = set(), [net]
    while pending:
        net = pending.pop()
        driver = drivers.get(net)
        if driver is None or driver[0] in cone or SEQUENTIAL.match(netlist.cells[driver[0]]):
            continue
        cone.add(driver[0])
        cell = netlist.cells[driver[0]]
        pending += [n for p, n in netlist.connections[driver[0]].items()
                    if directions.get(cell, {}).get(p.split("[")[0]) != "output"]
    return cone


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--base", required=True, help="netlist of the base's routed database")
    parser.add_argument("--new", required=True, help="synthesis of the revision's RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sparse", help="ports, as a pattern, that are mostly 0 in the simulation")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch = read_patch(args.patch)
    directions, functions = read_library(args.lib)
    simulation = SparseSimulation(directions, functions, args.seed, args.sparse)
    base = Netlist(args.base)
    new = Netlist(args.new)
    report = open(args.report, "w")

    # Registers of the revision held by cells of the base share their state
    held = {}
    for register, (query, argument) in patch["holds"].items():
        instance = held_instance(base, directions, register, query, argument)
        held[register_name(instance)] = register
        simulation.leaves[("register", register_name(instance))] = simulation.leaf(("register", register))
        report.write(f"hold {register}: {instance}\n")

    simulation.index(base)
    simulation.index(new)

    def key_of(key):
        return (held.get(key[0], key[0]), key[1])

    base_points = {key_of(key): net for key, net in endpoints(base, simulation).items()}
    new_points = endpoints(new, simulation)
    common = base_points.keys() & new_points.keys()
    changed = sorted(key for key in common if base.value[base_points[key]] != new.value[new_points[key]])
    report.write(f"endpoints compared: {len(common)}\n")
    report.write(f"endpoints that the RTL changes: {len(changed)}\n")
    for key in changed:
        report.write(f"  {key[0]}/{key[1]}\n")

    # Anchors: every net of the base with the function that feeds logic
    by_word = collections.defaultdict(list)
    for net, value in base.value.items():
        by_word[value].append(net)
    anchors = {}
    for name, expression in patch["anchors"].items():
        word = word_of(expression, simulation)
        if word in (0, MASK):
            fail(f"anchor {name} is constant in the simulation")
        candidates = sorted(net for net in by_word.get(word, [])
                            if any(not BUFFER.match(base.cells[load]) for load, _ in base.loads.get(net, [])))
        if not candidates:
            fail(f"anchor {name} has no net of its function ({len(by_word.get(~word & MASK, []))} of the inverse)")
        anchors[name] = candidates
        report.write(f"anchor {name}: {' '.join(candidates)}\n")

    # The edits, made on a copy of the base
    patched = copy.copy(base)
    patched.cells = dict(base.cells)
    patched.connections = {name: dict(pins) for name, pins in base.connections.items()}
    base_drivers = drivers_of(base, directions)
    signals = {"tie_lo": "metal_tie_lo"}
    patched.cells["metal_tie_lo_cell"] = "TIELOx1" + SUFFIX
    patched.connections["metal_tie_lo_cell"] = {"L": "metal_tie_lo"}

    def single(anchor):
        if anchor not in anchors:
            fail(f"no anchor {anchor}")
        if len(anchors[anchor]) != 1:
            fail(f"anchor {anchor} has {len(anchors[anchor])} nets, one is needed to move its loads")
        return anchors[anchor][0]

    def signal(name):
        if name in signals:
            return signals[name]
        if name in anchors:
            return anchors[name][0]
        fail(f"signal {name} is read before it is made")

    def instance_of(register):
        for instance_key, held_register in held.items():
            if held_register == register:
                return register_instance(base, instance_key)
        return register_instance(base, register)

    gate_names = set()
    for edit in patch["edits"]:
        if edit[0] == "gate":
            _, _, name, kind, pins = edit
            cell = kind + SUFFIX
            if cell not in functions:
                fail(f"no cell {cell} in the Liberty files")
            instance = f"metal_{name}"
            patched.cells[instance] = cell
            patched.connections[instance] = {pin: signal(value) for pin, value in pins.items()}
            patched.connections[instance]["Y"] = f"metal_{name}"
            signals[name] = f"metal_{name}"
            gate_names.add(instance)
        elif edit[0] == "connect":
            _, register, pin, value = edit
            instance = instance_of(register)
            patched.connections[instance][pin] = signal(value)
            report.write(f"connect {instance}/{pin} to {value}\n")
        elif edit[0] == "moveloads":
            _, anchor, value = edit
            net = single(anchor)
            moved = 0
            for load, pin in base.loads.get(net, []):
                if load not in gate_names:
                    patched.connections[load][pin] = signal(value)
                    moved += 1
            report.write(f"moveloads {anchor} ({net}): {moved} pins to {value}\n")
            if not moved:
                fail(f"anchor {anchor} has no load to move")
        elif edit[0] == "reroute":
            _, register, pin, anchor, value = edit
            instance = instance_of(register)
            cone = fan_in(base, directions, base_drivers, base.connections[instance][pin])
            net = single(anchor)
            moved = [(load, load_pin) for load, load_pin in base.loads.get(net, []) if load in cone]
            if len(moved) != 1:
                fail(f"reroute of {anchor} into {register}/{pin} finds {len(moved)} pins, one is needed")
            for load, load_pin in moved:
                patched.connections[load][load_pin] = signal(value)
            report.write(f"reroute {anchor} ({net}) at {moved[0][0]}/{moved[0][1]} to {value}\n")
        elif edit[0] == "tie":
            value_tie, other_tie = revision_ties(base, edit[1])
            value_net = [net for pin, net in base.connections[value_tie].items()][0]
            other_pins = base.connections[other_tie]
            other_net = list(other_pins.values())[0] if other_pins else f"metal_revision_{edit[1]}"
            patched.connections[other_tie] = {("H" if base.cells[other_tie].startswith("TIEHI") else "L"): other_net}
            moved = 0
            for load, pin in base.loads.get(value_net, []):
                patched.connections[load][pin] = other_net
                moved += 1
            if moved != 1:
                fail(f"REVISION bit {edit[1]} drives {moved} pins, one is expected")
            report.write(f"tie {edit[1]}: {value_tie} to {other_tie}\n")

    # The patched base against the revision's synthesis, endpoint by endpoint
    simulation.index(patched)
    patched_points = {key_of(key): net for key, net in endpoints(patched, simulation).items()}
    compared = patched_points.keys() & new_points.keys()
    wrong = sorted(key for key in compared if patched.value[patched_points[key]] != new.value[new_points[key]])
    missing = sorted(key for key in new_points.keys() - patched_points.keys())
    report.write(f"patched endpoints compared: {len(compared)}, differing: {len(wrong)}, "
                 f"missing: {len(missing)}, on {MASK.bit_length()} random states\n")
    for key in wrong[:20]:
        report.write(f"  differs: {key[0]}/{key[1]}\n")
    for key in missing[:20]:
        report.write(f"  missing: {key[0]}/{key[1]}\n")
    report.close()
    if wrong or missing:
        fail(f"the patched base differs from the revision's synthesis at {len(wrong)} endpoints "
             f"and lacks {len(missing)} (see {args.report})")

    with open(args.tcl, "w") as tcl:
        tcl.write("# Anchors and held registers of the release 1.7 patch, from map_revision.py\n")
        for name, nets in anchors.items():
            tcl.write(f"dict set metal_anchors {name} {{{' '.join(nets)}}}\n")
        for instance_key, register in held.items():
            tcl.write(f"dict set metal_held {register} {{{instance_of(register)}}}\n")
    print(f"map_revision: {len(anchors)} anchors, {len(changed)} endpoints changed by the RTL, "
          f"patch equal to the synthesis at {len(compared)} endpoints")


if __name__ == "__main__":
    main()
