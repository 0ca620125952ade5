#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_RANGE      = (1.8, 2.2)
UTILIZATION_RANGE = (0.45, 0.70)    # cells, taps and macros over the core
MIN_CHANNEL_UM    = 14.0
MACRO_MASTER      = "fakeregfile_128x64"
MACROS_PER_HALF   = 4
SIGNAL_LAYERS     = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
CLOCK_CHAINS      = 16
RING_CHAINS       = 1
SYNCHRONIZER_FLOP = re.compile(r"\.(first_stage|data_out|released|released_sync|reset)(\$|$)")
PASS_THROUGH      = re.compile(r"^(BUF|HB)")
INVERTER          = re.compile(r"^INV")
SCAN_OUT_GATE     = re.compile(r"^AND2")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    with open(path) as make:
        for line in make:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(platform):
    sizes = {}
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    paths.append(os.path.join(platform, "lef", MACRO_MASTER + ".lef"))
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_inputs(platform, masters):
    inputs = {}
    for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        master, pin = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1] if words[1] in masters else None
                    pin = None
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs.setdefault(master, []).append(pin)
    return inputs


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [entry.split() for entry in match.group(1).split(";") if entry.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = [(float(x) / units, float(y) / units) for x, y in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        location, orientation = None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                orientation = words[index + 5]
        design["components"][name] = (master, location, orientation)

    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        layer, location = None, None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        design["pins"][name] = (layer, location)

    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][unescape(words[1])] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW") and position + 1 < len(words):
                design["routed_layers"].add(words[position + 1])
    return design


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(design, core, sizes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
          f"outline {width:.1f} x {height:.1f} um is not about 2:1 with the long edge south")

    used = 0.0
    for master, _, _ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        check(master in sizes, f"no LEF size for {master}")
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        used += cell_width * cell_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
          f"utilization {utilization:.1%} lies outside {UTILIZATION_RANGE[0]:.0%} to {UTILIZATION_RANGE[1]:.0%}")
    return utilization


# Outline rule of the specification, section 14: 53% starting utilization
# of the synthesized netlist, about 2:1, 2.16 um margins, rounded up to rows
# and sites. The macros' M4 pins must also land on tracks, which can add up
# to eight rows.
START_UTILIZATION = 0.53
CORE_MARGIN_UM    = 2.16
SITE_UM           = 0.054
ROW_UM            = 0.27
ROUNDING_ROWS     = 9
INSTANCE          = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
NOT_INSTANCE      = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def check_rule(design, core, sizes, netlist_path):
    if not check(os.path.isfile(netlist_path), f"no synthesized netlist {netlist_path}"):
        return None
    used = 0.0
    count = 0
    with open(netlist_path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in NOT_INSTANCE:
                continue
            if not check(match.group(1) in sizes, f"synthesis: no LEF size for {match.group(1)}"):
                continue
            width, height = sizes[match.group(1)]
            used += width * height
            count += 1
    if not check(count > 0, f"no cells read from {netlist_path}"):
        return None

    die = design["die"]
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check(all(abs(margin - CORE_MARGIN_UM) < 0.001 for margin in margins),
          f"core margins {margins} um, want {CORE_MARGIN_UM} um")
    width, height = core[2] - core[0], core[3] - core[1]
    needed = used / START_UTILIZATION
    rounding = ROUNDING_ROWS * ROW_UM * width + SITE_UM * height
    check(width * height >= needed - 0.01,
          f"core {width * height:.0f} um2 is below the {needed:.0f} um2 that 53% of the synthesis needs")
    check(width * height <= needed + rounding,
          f"core {width * height:.0f} um2 exceeds the {needed:.0f} um2 that 53% of the synthesis needs "
          f"by more than the rounding of {rounding:.0f} um2")
    check(1.9 <= width / height <= 2.1, f"core {width:.2f} x {height:.2f} um is not 2:1 within rounding")
    return count, used, needed, width * height


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

def macro_box(location, orientation, size):
    width, height = (size[1], size[0]) if orientation in ("E", "W", "FE", "FW") else size
    return (location[0], location[1], location[0] + width, location[1] + height)


def check_macros(design, core, halo, sizes):
    size = sizes[MACRO_MASTER]
    middle = (core[0] + core[2]) / 2
    macros = {name: macro_box(location, orientation, size) + (orientation,)
              for name, (master, location, orientation) in design["components"].items()
              if master == MACRO_MASTER}
    check(len(macros) == 2 * MACROS_PER_HALF, f"{len(macros)} memories found, want 8")

    halves = {"west": [], "east": []}
    for name, box in macros.items():
        side = "west" if "lane" in name else "east" if "bank" in name else None
        if not check(side is not None, f"memory {name} belongs to no lane or bank"):
            continue
        # The middle pair of a narrow core straddles the middle line, so a
        # memory's half is that of its centre
        centre = (box[0] + box[2]) / 2
        in_half = centre < middle if side == "west" else centre > middle
        check(in_half, f"memory {name} is not in the {side} half")
        check(abs(box[3] - core[3]) < 0.05, f"memory {name} is not flush with the north core edge")
        halves[side].append((box[0], name, box))
    for side, placed in halves.items():
        check(len(placed) == MACROS_PER_HALF, f"{len(placed)} memories in the {side} half, want 4")

    # Pins are on the west edge at N and on the east edge at FN. Every pin
    # edge faces a channel of rows; every other edge is back to back with
    # another memory or against the core edge, inside the keep-out.
    placed = sorted((box[0], name, box) for name, box in macros.items())
    for index, (_, name, box) in enumerate(placed):
        if not check(box[4] in ("N", "FN"), f"memory {name} is {box[4]}, want N or FN"):
            continue
        west = placed[index - 1][2] if index > 0 else None
        east = placed[index + 1][2] if index + 1 < len(placed) else None
        pins_west = box[4] == "N"
        facing, facing_edge = (west, "west") if pins_west else (east, "east")
        backing, backing_edge = (east, "east") if pins_west else (west, "west")
        if facing is None:
            low, high = (core[0], box[0] - halo) if pins_west else (box[2] + halo, core[2])
        else:
            low, high = (facing[2] + halo, box[0] - halo) if pins_west else (box[2] + halo, facing[0] - halo)
        check(high - low >= MIN_CHANNEL_UM - 0.01,
              f"memory {name} pins face a {facing_edge} channel of {high - low:.2f} um of rows")
        if backing is None:
            gap = core[2] - box[2] if pins_west else box[0] - core[0]
            check(-0.001 <= gap <= halo, f"memory {name} backs onto the core's {backing_edge} edge "
                  f"{gap:.3f} um away, not within its keep-out")
        else:
            gap = backing[0] - box[2] if pins_west else box[0] - backing[2]
            backed = backing[4] == ("FN" if pins_west else "N")
            check(backed and 0.018 <= gap < 0.1, f"memory {name} is not back to back with its {backing_edge} neighbour")

    # No cell within a memory's keep-out
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros.values()]
    intruders = []
    for name, (master, location, orientation) in design["components"].items():
        if master == MACRO_MASTER or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        for keep_out in keep_outs:
            if (location[0] < keep_out[2] - 0.001 and location[0] + width > keep_out[0] + 0.001 and
                    location[1] < keep_out[3] - 0.001 and location[1] + height > keep_out[1] + 0.001):
                intruders.append(name)
    check(not intruders, f"{len(intruders)} cells inside memory keep-outs, first {intruders[:3]}")


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def check_pins(design, pin_order_path):
    die = design["die"]
    order = {"south": [], "north": []}
    with open(pin_order_path) as pin_order:
        for line in pin_order:
            words = line.split()
            if words and not line.startswith("#"):
                order[words[0]].append(words[3])

    for edge, names in order.items():
        edge_y = die[1] if edge == "south" else die[3]
        previous_x = None
        for name in names:
            layer, location = design["pins"].get(name, (None, None))
            if not check(location is not None, f"port {name} is not placed"):
                continue
            check(layer in SIGNAL_LAYERS, f"port {name} is on {layer}, above M7")
            check(abs(location[1] - edge_y) < 1.0, f"port {name} is not on the {edge} edge")
            if previous_x is not None:
                check(location[0] > previous_x, f"port {name} is out of order on the {edge} edge")
            previous_x = location[0]

    listed = set(order["south"]) | set(order["north"])
    supplies = {name for name, (layer, _) in design["pins"].items() if name in ("VDD", "VSS")}
    unlisted = set(design["pins"]) - listed - supplies
    check(not unlisted, f"ports missing from the pin order: {sorted(unlisted)[:5]}")


def check_layers(design, settings):
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "the router may use layers above M7")
    check(settings.get("MIN_CLK_ROUTING_LAYER", "M4") in SIGNAL_LAYERS, "clock layers reach above M7")
    above = design["routed_layers"] - SIGNAL_LAYERS
    check(not above, f"signal wires on {sorted(above)}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_chains(design):
    components = design["components"]
    pins_of_net = design["nets"]
    net_of_pin = {}
    for net, connections in pins_of_net.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net

    scan_flops = {name for name, (master, _, _) in components.items() if master.startswith("SDFH")}
    plain_flops = {name for name, (master, _, _) in components.items()
                   if master.startswith(("DFF", "ASYNC"))}
    for name in plain_flops:
        check(SYNCHRONIZER_FLOP.search(name), f"flop {name} is not on a scan chain")

    def buffered(net):
        # The net and every net that buffers or inverters drive from it
        found, pending = set(), [net]
        while pending:
            net = pending.pop(0)
            if net is None or net in found:
                continue
            found.add(net)
            for instance, pin in pins_of_net.get(net, []):
                if instance in components and pin == "A" and (
                        PASS_THROUGH.match(components[instance][0]) or INVERTER.match(components[instance][0])):
                    pending.append(net_of_pin.get((instance, "Y")))
        return found

    scan_enable = next((name for name, connections in pins_of_net.items()
                        if ("PIN", "scan_en") in connections), None)
    scan_enable_nets = buffered(scan_enable) if scan_enable is not None else set()

    def follow(net):
        # Breadth first through buffers and inverters to scan inputs or
        # outputs; a scan output is reached through its AND with scan_en
        targets = []
        for net in buffered(net):
            for instance, pin in pins_of_net.get(net, []):
                if instance in scan_flops and pin == "SI":
                    targets.append((instance, pin))
                elif instance in components and pin == "A" and SCAN_OUT_GATE.match(components[instance][0]):
                    ports = [name for output in buffered(net_of_pin.get((instance, "Y")))
                             for port, name in pins_of_net.get(output, [])
                             if port == "PIN" and name.startswith("scan_out")]
                    if ports and check(net_of_pin.get((instance, "B")) in scan_enable_nets,
                                       f"scan output gate {instance} is not enabled by scan_en"):
                        targets.extend(("PIN", name) for name in ports)
                        for name in ports:
                            output_gate[name] = instance
        return targets

    output_gate = {}
    orders = []
    lengths = []
    on_chain = set()
    for chain in range(CLOCK_CHAINS + RING_CHAINS):
        port = f"scan_in[{chain}]"
        net = next((name for name, connections in pins_of_net.items() if ("PIN", port) in connections), None)
        order = [port]
        orders.append(order)
        if not check(net is not None, f"{port} drives nothing"):
            lengths.append(0)
            continue
        length, last = 0, None
        while True:
            targets = follow(net)
            if not check(len(targets) == 1, f"chain {chain} breaks after {length} flops"):
                break
            instance, pin = targets[0]
            if instance == "PIN":
                check(pin == f"scan_out[{chain}]", f"chain {chain} ends on {pin}")
                order.append(output_gate[pin])
                break
            if not check(instance not in on_chain, f"chain {chain} loops at {instance}"):
                break
            on_chain.add(instance)
            order.append(instance)
            length += 1
            last = instance
            net = net_of_pin.get((instance, "QN"))
        if last is not None:
            check(not SYNCHRONIZER_FLOP.search(last), f"chain {chain} ends on synchronizer flop {last}")
        lengths.append(length)

    missed = scan_flops - on_chain
    check(not missed, f"{len(missed)} scan flops on no chain, first {sorted(missed)[:3]}")
    clock_lengths = lengths[:CLOCK_CHAINS]
    check(max(clock_lengths) - min(clock_lengths) <= 1,
          f"clock chains are unbalanced: {min(clock_lengths)} to {max(clock_lengths)} flops")
    return lengths, orders



# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_(\d+)_")


def read_spare_plan(path):
    plan = {"mix": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("clusters", "distance"):
            plan[words[0]] = float(words[1])
        elif words[0] in ("gate", "flop", "tie_high", "tie_low"):
            plan["mix"][words[1]] = (words[0], int(words[2]))
        else:
            check(False, f"spare plan: cannot read '{line.strip()}'")
    return plan


def clock_port(design, net_of_pin, instance):
    # Back from a clock pin through the tree's buffers and inverters to the
    # first clock gate and on to the port
    net = net_of_pin.get((instance, "CLK"))
    gate = None
    for _ in range(32):
        if net is None:
            return None
        connections = design["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return f"{ports[0]} {gate or 'ungated'}"
        drivers = [(inst, "CLK" if pin == "GCLK" else "A") for inst, pin in connections
                   if inst in design["components"] and (pin, design["components"][inst][0][:3]) in
                   {("Y", "BUF"), ("Y", "INV"), ("Y", "CKI"), ("Y", "HB1"), ("GCLK", "ICG")}]
        if len(drivers) != 1:
            return None
        if drivers[0][1] == "CLK" and gate is None:
            gate = drivers[0][0]
        net = net_of_pin.get(drivers[0])
    return None


def plan_clusters(design, plan, plan_die):
    # The plan's count keeps its density of clusters on another die
    if not plan_die:
        return plan["clusters"]
    die = design["die"]
    share = (die[2] - die[0]) * (die[3] - die[1]) / (plan_die[0] / 1000 * plan_die[1] / 1000)
    return float(round(plan["clusters"] * share))


def check_spares(design, plan_path, platform, plan_die=None):
    plan = read_spare_plan(plan_path)
    plan["clusters"] = plan_clusters(design, plan, plan_die)
    lef_inputs = read_lef_inputs(platform, set(plan["mix"]))
    check(set(lef_inputs) >= {m for m, (kind, _) in plan["mix"].items() if kind in ("gate", "flop")},
          "spare plan names a master with no input pins in the kit")
    components = design["components"]
    net_of_pin = {}
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
            pins_of.setdefault(instance, []).append(pin)

    clusters = {}
    for name, (master, location, _) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, master, location))
    check(len(clusters) == plan["clusters"], f"{len(clusters)} spare clusters, plan {plan['clusters']:.0f}")

    centres = {}
    for cluster, cells in sorted(clusters.items()):
        # The spare flop is left free for the tree and the repair, which may
        # size it, so only its kind is held
        def kind_of(master):
            entry = plan["mix"].get(master)
            if entry is None and master.startswith("SDFH"):
                entry = next((e for m, e in plan["mix"].items() if e[0] == "flop" and m.startswith("SDFH")), None)
                return "flop" if entry else master
            return master if entry is None or entry[0] != "flop" else "flop"
        mix = {}
        for _, master, _ in cells:
            mix[kind_of(master)] = mix.get(kind_of(master), 0) + 1
        wanted = {kind_of(master): count for master, (_, count) in plan["mix"].items()}
        check(mix == wanted, f"spare cluster {cluster} holds {mix}")
        placed = [location for _, _, location in cells if location]
        check(len(placed) == len(cells), f"spare cluster {cluster} has unplaced cells")
        if placed:
            centres[cluster] = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))

        kinds = {name: "flop" if kind_of(master) == "flop" else plan["mix"].get(master, ("", 0))[0]
                 for name, master, _ in cells}
        tie_low = [name for name, kind in kinds.items() if kind == "tie_low"]
        tie_nets = {net_of_pin.get((name, "L")) for name in tie_low}
        for name, kind in kinds.items():
            if kind == "gate":
                for pin in lef_inputs.get(components[name][0], []):
                    check(net_of_pin.get((name, pin)) in tie_nets,
                          f"spare {name} input {pin} is not on its cluster's tie cell")
                check((name, "Y") not in net_of_pin or not [
                    1 for inst, pin in design["nets"][net_of_pin[(name, "Y")]] if (inst, pin) != (name, "Y")],
                    f"spare {name} drives a load")
            elif kind == "flop":
                check(net_of_pin.get((name, "D")) in tie_nets, f"spare flop {name} data input is not tied low")

    # Registers and their clocks
    registers = {name: location for name, (master, location, _) in components.items()
                 if re.match(r"^(SDFH|DFF)", master) and not SPARE_NAME.match(name) and location}
    worst, worst_register = 0.0, None
    votes = {cluster: {} for cluster in centres}
    for name, (x, y) in registers.items():
        cluster, distance = min(((c, ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5) for c, (cx, cy) in centres.items()),
                                key=lambda item: item[1], default=(None, 0.0))
        if cluster is None:
            continue
        if distance > worst:
            worst, worst_register = distance, name
        clock = clock_port(design, net_of_pin, name)
        votes[cluster][clock] = votes[cluster].get(clock, 0) + 1
    check(worst <= plan["distance"],
          f"register {worst_register} lies {worst:.1f} um from its nearest spare cluster (plan {plan['distance']} um)")

    for cluster, cells in sorted(clusters.items()):
        for name, master, _ in cells:
            if kind_of(master) != "flop" or not votes.get(cluster):
                continue
            # One of its neighbours' clocks, gate included: a quarter at least
            # of the registers nearest its cluster
            clock = clock_port(design, net_of_pin, name)
            share = votes[cluster].get(clock, 0) / sum(votes[cluster].values())
            check(share >= 0.25, f"spare flop {name} is clocked from {clock}, "
                  f"which {share:.0%} of its cluster's registers share")
    return len(clusters), worst


def longest_spare_link(design, orders, limit):
    # Straight distance between cell origins. A chain's first flop is
    # measured from its scan_in pin.
    def origin(name):
        if name in design["components"]:
            return design["components"][name][1]
        return design["pins"].get(name, (None, None))[1]

    links = []
    for order in orders:
        for index, name in enumerate(order):
            if not SPARE_NAME.match(name):
                continue
            for pair in [(order[index - 1], name)] + [(name, after) for after in order[index + 1:index + 2]]:
                here, there = origin(pair[0]), origin(pair[1])
                if check(here is not None and there is not None, f"scan link {pair[0]} to {pair[1]} is not placed"):
                    links.append((((here[0] - there[0]) ** 2 + (here[1] - there[1]) ** 2) ** 0.5, pair))
    if not check(links, "no spare flop found on a scan chain"):
        return None
    longest = max(links)
    over = [link for link in links if link[0] > limit]
    check(not over, f"{len(over)} scan links through spare flops exceed {limit:.1f} um, longest "
          f"{longest[1][0]} to {longest[1][1]} at {longest[0]:.1f} um")
    return longest


# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

REVISION_BITS    = 32
REVISION_TIE     = re.compile(r"^ring\.revision\.bits\[(\d+)\]\.(high|low)\.(value|other)_tie$")
NOT_LOGIC        = re.compile(r"^(TIE|FILLER|DECAP|TAPCELL|BUF|HB|INV)")

# A metal revision changes a bit by moving its one wire from the bit's tie
# to the unused tie. Within 2.0 um between origins (about seven rows) that
# new wire is a short jog on the lower layers beside the read logic.
REVISION_PAIR_UM = 2.0


def check_revision_ties(design, revision_value):
    components = design["components"]
    nets = design["nets"]
    nets_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            nets_of.setdefault(instance, []).append(net)

    ties = {}
    for name in components:
        if not name.startswith("ring.revision."):
            continue
        match = REVISION_TIE.match(name)
        if not check(match and int(match.group(1)) < REVISION_BITS, f"revision cell {name} is not a bit's tie"):
            continue
        key = (int(match.group(1)), match.group(3))
        if check(key not in ties, f"revision bit {key[0]} has a second {key[1]} tie {name}"):
            ties[key] = name

    pairs, driving, farthest = 0, 0, (-1.0, None)
    for bit in range(REVISION_BITS):
        value_tie, other_tie = ties.get((bit, "value")), ties.get((bit, "other"))
        if not check(value_tie and other_tie, f"revision bit {bit} has no tie pair"):
            continue
        pairs += 1

        # Cell values: a metal revision that changes the bit uses the other tie
        wanted = "TIEHI" if revision_value >> bit & 1 else "TIELO"
        value_master, other_master = components[value_tie][0], components[other_tie][0]
        check({value_master[:5], other_master[:5]} == {"TIEHI", "TIELO"},
              f"revision bit {bit} ties are {value_master} and {other_master}, want one of each level")
        if not value_master.startswith(wanted):
            value_tie, other_tie = other_tie, value_tie
        check(components[value_tie][0].startswith(wanted), f"revision bit {bit} has no {wanted} tie")

        # One load gate on the used tie
        loads = [(instance, pin) for net in nets_of.get(value_tie, [])
                 for instance, pin in nets[net] if instance != value_tie]
        gates = sorted({instance for instance, _ in loads})
        if (check(loads, f"revision bit {bit} tie {value_tie} drives nothing") and
                check(len(gates) == 1, f"revision bit {bit} tie drives {len(loads)} pins on "
                      f"{len(gates)} cells {gates[:3]}, want one gate") and
                check(gates[0] in components and not NOT_LOGIC.match(components[gates[0]][0]),
                      f"revision bit {bit} tie drives {gates[0]} "
                      f"({components.get(gates[0], ('a port',))[0]}), not a logic gate")):
            driving += 1

        # Unused tie free and beside it
        stray = [(instance, pin) for net in nets_of.get(other_tie, [])
                 for instance, pin in nets[net] if instance != other_tie]
        check(not stray, f"revision bit {bit} unused tie {other_tie} drives {stray[:3]}")
        here, there = components[value_tie][1], components[other_tie][1]
        if check(here and there, f"revision bit {bit} ties are not placed"):
            distance = ((here[0] - there[0]) ** 2 + (here[1] - there[1]) ** 2) ** 0.5
            farthest = max(farthest, (distance, bit))
            check(distance <= REVISION_PAIR_UM, f"revision bit {bit} ties lie {distance:.2f} um apart "
                  f"(bar {REVISION_PAIR_UM:.1f} um)")
    return pairs, driving, farthest


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--spares")
    parser.add_argument("--spare-link-um", type=float)
    parser.add_argument("--spare-plan-die", nargs=2, type=int, metavar=("WIDTH_NM", "HEIGHT_NM"),
                        help="the die of the plan's count, which scales with the die area")
    parser.add_argument("--spare-link-pitches", type=float,
                        help="bar on spare scan links in cluster pitches, the root of die area over clusters")
    parser.add_argument("--synthesis", help="hold the outline to the rule applied to this netlist")
    parser.add_argument("--revision-ties", action="store_true")
    parser.add_argument("--revision-value", type=lambda text: int(text, 0), default=0x00000001,
                        help="REVISION's value, which the used tie of each bit gives")
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    settings.update(read_make_settings(args.outline))
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = float(settings["MACRO_ROWS_HALO_X"])
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_path)

    utilization = check_outline(design, core, sizes)
    if args.synthesis:
        rule = check_rule(design, core, sizes, args.synthesis)
        if rule:
            count, used, needed, core_area = rule
            print(f"outline rule: {count} cells of {used:.0f} um2 in synthesis need {needed:.0f} um2 of core, "
                  f"core {core_area:.0f} um2 (+{100 * (core_area / needed - 1):.2f}%)")
    check_macros(design, core, halo, sizes)
    check_pins(design, args.pin_order)
    check_layers(design, settings)
    lengths, orders = check_chains(design)
    if args.spares:
        count, worst = check_spares(design, args.spares, args.platform, args.spare_plan_die)
        print(f"spares: {count} clusters, largest register distance {worst:.1f} um")
    if args.spare_link_pitches is not None:
        if check(args.spares, "--spare-link-pitches needs --spares"):
            die = design["die"]
            clusters = plan_clusters(design, read_spare_plan(args.spares), args.spare_plan_die)
            args.spare_link_um = args.spare_link_pitches * ((die[2] - die[0]) * (die[3] - die[1]) / clusters) ** 0.5
    if args.spare_link_um is not None:
        link = longest_spare_link(design, orders, args.spare_link_um)
        if link:
            print(f"spare links: longest {link[0]:.1f} um, {link[1][0]} to {link[1][1]} "
                  f"(bar {args.spare_link_um:.1f} um)")
    if args.revision_ties:
        pairs, driving, farthest = check_revision_ties(design, args.revision_value)
        spread = "no pair placed" if farthest[1] is None else \
            f"farthest pair {farthest[0]:.2f} um at bit {farthest[1]}"
        loads = "every used tie drives one load" if pairs and driving == pairs else \
            f"{driving} of {pairs} used ties drive one load"
        print(f"revision ties: {pairs} pairs, {spread} (bar {REVISION_PAIR_UM:.1f} um), {loads}")

    print(f"utilization {utilization:.1%}, chains {lengths}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
