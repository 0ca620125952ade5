#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py : outline and pins of two abstracts
# ============================================================================

import argparse
import sys
from pathlib import Path


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if layer is None or len(words) != 5:
                sys.exit(f"compare_lef_pins: FAIL: unread shape at {path}:{number}")
            pins[pin]["shapes"].append((layer, *words[1:5]))
        elif pin and words == ["END", pin]:
            pins[pin]["shapes"].sort()
            pin, layer = None, None
    if size is None or not pins:
        sys.exit(f"compare_lef_pins: FAIL: no SIZE or no PIN in {path}")
    return size, pins


# Edge and layers of a pin, for an abstract whose outline may differ
def pin_kind(pin, size):
    height = float(size[1])
    edges = set()
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if float(y0) <= 0.5:
            edges.add("south")
        elif float(y1) >= height - 0.5:
            edges.add("north")
        else:
            edges.add("inside")
    return (pin["direction"], pin["use"], tuple(sorted({shape[0] for shape in pin["shapes"]})), tuple(sorted(edges)))


def edge_order(pins, size, edge):
    placed = []
    for name, pin in pins.items():
        if pin_kind(pin, size)[3] == (edge,):
            placed.append((min(float(shape[1]) for shape in pin["shapes"]), name))
    return [name for _, name in sorted(placed)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the abstract whose outline and pins must be kept")
    parser.add_argument("abstract")
    parser.add_argument("--order-only", action="store_true",
                        help="a new outline: keep each pin's edge, layer and order, not its position")
    args = parser.parse_args()

    for path in (args.reference, args.abstract):
        if not Path(path).is_file():
            sys.exit(f"compare_lef_pins: FAIL: missing {path}")
    size, pins = read_abstract(args.reference)
    other_size, other_pins = read_abstract(args.abstract)

    faults = []
    if size != other_size and not args.order_only:
        faults.append(f"outline {other_size[0]} x {other_size[1]} against {size[0]} x {size[1]}")
    for name in sorted(set(pins) | set(other_pins)):
        if name not in other_pins:
            faults.append(f"pin {name} is missing")
        elif name not in pins:
            faults.append(f"pin {name} is new")
        elif args.order_only:
            if pin_kind(pins[name], size) != pin_kind(other_pins[name], other_size):
                faults.append(f"pin {name} differs: {pin_kind(other_pins[name], other_size)} "
                              f"against {pin_kind(pins[name], size)}")
        elif pins[name] != other_pins[name]:
            faults.append(f"pin {name} differs: {other_pins[name]} against {pins[name]}")
    if args.order_only:
        for edge in ("south", "north"):
            order = edge_order(pins, size, edge)
            other_order = edge_order(other_pins, other_size, edge)
            if order != other_order:
                first = next((index for index, pair in enumerate(zip(order, other_order)) if pair[0] != pair[1]),
                             min(len(order), len(other_order)))
                faults.append(f"{edge} edge order differs from position {first} on")

    for fault in faults[:20]:
        print(f"compare_lef_pins: {fault}")
    print(f"FIGURE lef_pins_compared {len(pins)}")
    if faults:
        print(f"compare_lef_pins: FAIL: {len(faults)} difference(s) from {args.reference}")
        sys.exit(1)
    if args.order_only:
        print(f"compare_lef_pins: PASS: {len(pins)} pins on the edges and in the order of {args.reference}")
    else:
        print(f"compare_lef_pins: PASS: outline and {len(pins)} pins equal to {args.reference}")


if __name__ == "__main__":
    main()
