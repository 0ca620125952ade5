#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, macro and pin placement from the data flow
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Technology grid (nm)
# ----------------------------------------------------------------------------

SITE_WIDTH       = 54
ROW_HEIGHT       = 270
M4_PITCH         = 48
M4_OFFSET        = 12
M5_PITCH         = 48
M5_OFFSET        = 12
MACRO_PIN_CENTRE = 60          # lowest M4 pin centre above the macro origin
MACRO_BACK_GAP   = 36          # M1 to M3 obstructions of a pair keep apart

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

UTILIZATION      = 0.53
ASPECT           = 2.0         # width over height, long edge south
CORE_MARGIN      = 2160        # die edge to core, 40 sites
MIN_CHANNEL      = 14000       # row length left beside a macro pin edge
MACRO_HALO       = 1080        # rows cut around each macro
MACRO_MASTER     = "fakeregfile_128x64"
PIN_LAYER        = "M5"
PIN_END_CLEAR    = 4000        # no pin this close to a die corner

CLOCK_AND_RESET  = ["clk", "rst_n", "scan_en"]
RING_CLOCKS      = ["ring_clk", "ring_rst_n"]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# ----------------------------------------------------------------------------
# Netlist and library
# ----------------------------------------------------------------------------

def read_lef_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (round(float(words[1]) * 1000),
                                     round(float(words[3]) * 1000))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def read_instances(netlist_path):
    instances = []
    with open(netlist_path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def owner_of(instance_name):
    # Hierarchy is kept in the flat names, as "u_lane2.u_memory.macro"
    # or "gen_lane[2].u_lane.u_memory.macro", so the owner is the first
    # lane or bank level and its index the nearest number at that level.
    levels = instance_name.split(".")
    for depth, level in enumerate(levels):
        kind = "lane" if "lane" in level else "bank" if "bank" in level else None
        if kind is None:
            continue
        numbers = re.findall(r"\d+", level)
        if not numbers and depth > 0:
            numbers = re.findall(r"\d+", levels[depth - 1])
        if numbers:
            return kind, int(numbers[-1])
    return None, None


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def snap_up(value, step):
    return -(-value // step) * step


def outline(cell_area_nm2, macro_area_nm2, macro_height):
    core_area = (cell_area_nm2 + macro_area_nm2) / UTILIZATION
    width = snap_up(int(math.sqrt(core_area * ASPECT)), SITE_WIDTH)
    rows = snap_up(int(core_area / width), ROW_HEIGHT) // ROW_HEIGHT

    # Macro tops sit on the core's north edge, and their M4 pins must be
    # centred on M4 tracks, so add rows until that edge allows both.
    while (CORE_MARGIN + rows * ROW_HEIGHT - macro_height + MACRO_PIN_CENTRE - M4_OFFSET) % M4_PITCH:
        rows += 1

    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width,
            CORE_MARGIN + rows * ROW_HEIGHT)
    die = (0, 0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN)
    return die, core


def fixed_outline(die_width, die_height, macro_height):
    # A die taken over from an earlier layout: the core keeps the margins,
    # and its rows and the macros' M4 pins must still fall on their grids.
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    if (core[2] - core[0]) % SITE_WIDTH or (core[3] - core[1]) % ROW_HEIGHT:
        sys.exit(f"floorplan: die {die_width} x {die_height} nm leaves a core off the site grid")
    if (core[3] - macro_height + MACRO_PIN_CENTRE - M4_OFFSET) % M4_PITCH:
        sys.exit(f"floorplan: die {die_width} x {die_height} nm puts the macro pins off the M4 tracks")
    return (0, 0, die_width, die_height), core


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

class NarrowCore(Exception):
    pass


def place_memories(x_memories, sum_memories, core, macro_size):
    # Four memories a half sit in two back-to-back pairs, pins facing out:
    # the even one keeps its pins west (R0), the odd one is mirrored (MY).
    # Each pair is centred over the two lanes or banks that use it, then
    # moved as little as needed to leave every channel its rows.
    macro_width, macro_height = macro_size
    back_to_back = snap_up(macro_width + MACRO_BACK_GAP, SITE_WIDTH)
    pair_width = back_to_back + macro_width
    edge_gap = snap_up(MIN_CHANNEL + MACRO_HALO, SITE_WIDTH)
    pair_gap = snap_up(MIN_CHANNEL + 2 * MACRO_HALO, SITE_WIDTH)
    core_width = core[2] - core[0]

    # The router reaches a pin column through the nearest M5 track. Where
    # that track lies inside the memory, the via's M4 patch runs into the
    # memory's supply pins (end-of-line and spacing faults at every pin), so
    # each pair is moved by whole sites until the nearest track to each pin
    # edge lies outside it.
    def pins_clear(left):
        west_edge = core[0] + left
        east_edge = west_edge + back_to_back + macro_width
        west_offset = (west_edge - M5_OFFSET) % M5_PITCH
        east_offset = (east_edge - M5_OFFSET) % M5_PITCH
        return 0 < west_offset < M5_PITCH // 2 and east_offset > M5_PITCH // 2

    lefts = []
    for pair in range(4):
        centre = core_width * (2 * pair + 1) // 8
        lefts.append((centre - pair_width // 2) // SITE_WIDTH * SITE_WIDTH)
    lowest = edge_gap
    for pair in range(4):
        lefts[pair] = max(lefts[pair], lowest)
        while not pins_clear(lefts[pair]):
            lefts[pair] += SITE_WIDTH
        lowest = lefts[pair] + snap_up(pair_width, SITE_WIDTH) + pair_gap
    highest = core_width - edge_gap - snap_up(pair_width, SITE_WIDTH)
    for pair in reversed(range(4)):
        lefts[pair] = min(lefts[pair], highest)
        while not pins_clear(lefts[pair]):
            lefts[pair] -= SITE_WIDTH
        highest = lefts[pair] - pair_gap - snap_up(pair_width, SITE_WIDTH)
        if lefts[pair] < edge_gap:
            raise NarrowCore()

    y = core[3] - macro_height
    memories = x_memories + sum_memories
    placements = []
    for pair in range(4):
        left = core[0] + lefts[pair]
        placements.append((memories[2 * pair], left, y, "R0"))
        placements.append((memories[2 * pair + 1], left + back_to_back, y, "MY"))
    return placements


def place_memories_flush(x_memories, sum_memories, core, macro_size):
    # A core too narrow for four pairs and their five channels takes lane
    # 0's and bank 3's memories alone against its west and east edges, pins
    # facing in, so that no channel runs along a core edge. Three pairs sit
    # between them: lanes 1 and 2 over the middle of the lanes, lane 3 and
    # bank 0 on the middle line with their pins facing their own halves, and
    # banks 1 and 2 over the middle of the banks.
    macro_width, macro_height = macro_size
    back_to_back = snap_up(macro_width + MACRO_BACK_GAP, SITE_WIDTH)
    pair_width = snap_up(back_to_back + macro_width, SITE_WIDTH)
    pair_gap = snap_up(MIN_CHANNEL + 2 * MACRO_HALO, SITE_WIDTH)
    core_width = core[2] - core[0]

    def track_offset(edge):
        return (core[0] + edge - M5_OFFSET) % M5_PITCH

    def west_pins_clear(edge):
        return 0 < track_offset(edge) < M5_PITCH // 2

    def east_pins_clear(edge):
        return track_offset(edge) > M5_PITCH // 2

    # West single, pins east, its back against the core edge or within the
    # keep-out of it
    west = 0
    while not east_pins_clear(west + macro_width):
        west += SITE_WIDTH
    east = (core_width - macro_width) // SITE_WIDTH * SITE_WIDTH
    while not west_pins_clear(east):
        east -= SITE_WIDTH
    if west > MACRO_HALO or core_width - east - macro_width > MACRO_HALO:
        sys.exit("floorplan: no site puts an end memory's pins clear of the M5 tracks")

    # Pairs from the data flow, then moved as little as needed to leave
    # every channel its rows
    centres = [core_width // 4, core_width // 2, core_width * 3 // 4]
    lefts = [(centre - pair_width // 2) // SITE_WIDTH * SITE_WIDTH for centre in centres]

    def pair_clear(left):
        return west_pins_clear(left) and east_pins_clear(left + back_to_back + macro_width)

    lowest = west + macro_width + pair_gap
    for pair in range(3):
        lefts[pair] = max(lefts[pair], lowest)
        while not pair_clear(lefts[pair]):
            lefts[pair] += SITE_WIDTH
        lowest = lefts[pair] + pair_width + pair_gap
    highest = east - pair_gap - pair_width
    for pair in reversed(range(3)):
        lefts[pair] = min(lefts[pair], highest)
        while not pair_clear(lefts[pair]):
            lefts[pair] -= SITE_WIDTH
        highest = lefts[pair] - pair_gap - pair_width
    if lefts[0] < west + macro_width + pair_gap:
        sys.exit("floorplan: the core is too narrow for the memory channels")

    y = core[3] - macro_height
    memories = x_memories + sum_memories
    placements = [(memories[0], core[0] + west, y, "MY")]
    for pair in range(3):
        left = core[0] + lefts[pair]
        placements.append((memories[2 * pair + 1], left, y, "R0"))
        placements.append((memories[2 * pair + 2], left + back_to_back, y, "MY"))
    placements.append((memories[7], core[0] + east, y, "R0"))
    return placements


def channels(placements, core, macro_width):
    # Row length left in each channel once the macro keep-outs are cut
    edges = [core[0]]
    for _, x, _, _ in sorted(placements, key=lambda placed: placed[1]):
        edges += [x - MACRO_HALO, x + macro_width + MACRO_HALO]
    edges.append(core[2])
    gaps = []
    for index in range(0, len(edges), 2):
        if edges[index + 1] > edges[index]:
            gaps.append(edges[index + 1] - edges[index])
    return gaps


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def south_pins():
    west = ["nz_valid", "nz_ready"] + bus("nz_data", 256)
    east = (["x_valid", "x_ready"] + bus("x_data", 64) +
            ["y_valid", "y_ready", "y_last"] + bus("y_data", 128))
    return west, east


def north_pins():
    chains = [[f"scan_in[{chain}]", f"scan_out[{chain}]"] for chain in range(16)]
    ring = (RING_CLOCKS + ["ring_in_valid"] + bus("ring_in_frame", 48) +
            ["ring_out_valid"] + bus("ring_out_frame", 48) +
            ["scan_in[16]", "scan_out[16]"])
    return sum(chains[:8], []), sum(chains[8:], []), ring


def on_track(x):
    return M5_OFFSET + round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH


def spread(names, start, end):
    pitch = (end - start) // max(len(names), 1)
    pitch = max(M5_PITCH, pitch // M5_PITCH * M5_PITCH)
    first = start + ((end - start) - pitch * (len(names) - 1)) // 2
    return [(name, on_track(first + index * pitch))
            for index, name in enumerate(names)]


def place_pins(die):
    die_width = die[2]
    middle = die_width // 2
    south_west, south_east = south_pins()
    north_west, north_east, north_ring = north_pins()

    # Lanes sit over the nonzero pins in the west half, the x loader and
    # the drain over their pins in the east half.
    south = (spread(south_west, PIN_END_CLEAR, middle - M5_PITCH * 4) +
             spread(south_east, middle + M5_PITCH * 4, die_width - PIN_END_CLEAR))

    # The core clock enters at the middle of the north edge, between the
    # two sets of memories, the ring in the north-east corner, and the
    # scan pairs spread over the rest.
    ring_start = die_width * 4 // 5
    clock_group = M5_PITCH * 4 * len(CLOCK_AND_RESET)
    north = (spread(north_west, PIN_END_CLEAR, middle - clock_group) +
             spread(CLOCK_AND_RESET, middle - clock_group // 2, middle + clock_group // 2) +
             spread(north_east, middle + clock_group, ring_start - M5_PITCH * 20) +
             spread(north_ring, ring_start, die_width - PIN_END_CLEAR))
    return south, north


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def microns(value):
    return f"{value / 1000:.3f}"


def write_outline(path, die, core):
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py, do not edit\n")
        out.write(f"export DIE_AREA          = {' '.join(microns(v) for v in die)}\n")
        out.write(f"export CORE_AREA         = {' '.join(microns(v) for v in core)}\n")
        out.write(f"export MACRO_ROWS_HALO_X = {microns(MACRO_HALO)}\n")
        out.write(f"export MACRO_ROWS_HALO_Y = {microns(MACRO_HALO)}\n")


def write_macros(path, placements):
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py, do not edit\n\n")
        for name, x, y, orientation in placements:
            out.write(f"place_macro -macro_name {{{name}}} "
                      f"-location {{{microns(x)} {microns(y)}}} "
                      f"-orientation {orientation}\n")


def write_pins(path, south, north, die):
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py, do not edit\n\n")
        for edge, pins, y in (("south", south, 0), ("north", north, die[3])):
            out.write(f"# {edge} edge\n")
            for name, x in pins:
                out.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                          f"-location {{{microns(x)} {microns(y)}}} "
                          f"-force_to_die_boundary\n")
            out.write("\n")


def write_pin_order(path, south, north):
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py, do not edit\n")
        out.write("# edge  index  layer  port (west to east)\n")
        for edge, pins in (("south", south), ("north", north)):
            for index, (name, _) in enumerate(pins):
                out.write(f"{edge:<6} {index:>5}  {PIN_LAYER:<5}  {name}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-order")
    parser.add_argument("--die", nargs=2, type=int, metavar=("WIDTH_NM", "HEIGHT_NM"),
                        help="keep this die rather than size it from the netlist")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs.append(os.path.join(args.platform, "lef", MACRO_MASTER + ".lef"))
    sizes = read_lef_sizes(lefs)

    cell_area = 0
    memories = {"lane": {}, "bank": {}}
    for master, name in read_instances(args.netlist):
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        if master == MACRO_MASTER:
            kind, index = owner_of(name)
            if kind is None or index in memories[kind]:
                sys.exit(f"floorplan: cannot tell the owner of memory {name}")
            memories[kind][index] = name
        else:
            width, height = sizes[master]
            cell_area += width * height

    for kind, found in memories.items():
        if sorted(found) != [0, 1, 2, 3]:
            sys.exit(f"floorplan: {kind} memories found for {sorted(found)}, want 0 to 3")

    macro_size = sizes[MACRO_MASTER]
    macro_area = 8 * macro_size[0] * macro_size[1]
    if args.die:
        die, core = fixed_outline(args.die[0], args.die[1], macro_size[1])
    else:
        die, core = outline(cell_area, macro_area, macro_size[1])

    # x memories above the lanes in the west half, partial-sum memories
    # above the banks in the east half
    x_memories = [memories["lane"][i] for i in range(4)]
    sum_memories = [memories["bank"][i] for i in range(4)]
    try:
        placements = place_memories(x_memories, sum_memories, core, macro_size)
    except NarrowCore:
        placements = place_memories_flush(x_memories, sum_memories, core, macro_size)

    gaps = channels(placements, core, macro_size[0])
    if min(gaps) < MIN_CHANNEL:
        sys.exit(f"floorplan: channel of {microns(min(gaps))} um is too narrow")

    south, north = place_pins(die)

    os.makedirs(args.out, exist_ok=True)
    write_outline(os.path.join(args.out, "outline.mk"), die, core)
    write_macros(os.path.join(args.out, "macros.tcl"), placements)
    write_pins(os.path.join(args.out, "pins.tcl"), south, north, die)
    write_pin_order(os.path.join(args.out, "pin_order.txt"), south, north)
    if args.pin_order:
        write_pin_order(args.pin_order, south, north)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"cells {cell_area / 1e6:.0f} um2, macros {macro_area / 1e6:.0f} um2, "
          f"core {microns(core[2] - core[0])} x {microns(core[3] - core[1])} um, "
          f"utilization {100 * (cell_area + macro_area) / core_area:.1f}%")
    print("channels " + " ".join(microns(gap) for gap in gaps) + " um")


if __name__ == "__main__":
    main()
