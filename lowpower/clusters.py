#!/usr/bin/env python3
# ============================================================================
# clusters.py : spare cluster centres, refined for the farthest register
# ============================================================================

import argparse
import collections
import math
import sys

PER_CLUSTER = 200
SMALL_UNIT  = 50


def fail(message):
    print(f"clusters: {message}", file=sys.stderr)
    sys.exit(1)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def nearest(point, centres):
    return min(range(len(centres)), key=lambda index: distance(point, centres[index]))


# Farthest-point start, so that the result does not depend on a seed
def kmeans(points, count):
    mean = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    centres = [mean]
    while len(centres) < count:
        centres.append(max(points, key=lambda p: min(distance(p, c) for c in centres)))
    for _ in range(100):
        groups = collections.defaultdict(list)
        for point in points:
            groups[nearest(point, centres)].append(point)
        moved = [(sum(p[0] for p in groups[i]) / len(groups[i]), sum(p[1] for p in groups[i]) / len(groups[i]))
                 if groups[i] else centres[i] for i in range(count)]
        if moved == centres:
            break
        centres = moved
    return centres


def inside(point, boxes, margin):
    x, y = point
    for (x0, y0, x1, y1) in boxes:
        if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
            return (x0, y0, x1, y1)
    return None


# A point inside a memory's box (with the margin) leaves by the nearest edge,
# and again from the next box it lands in. Where two boxes lie closer than
# twice the margin, that walk goes back and forth between them; the point
# then takes the nearest exit of its box that lies in no box, or steps on
# across the neighbour.
def outside(point, boxes, margin):
    seen = set()
    while True:
        box = inside(point, boxes, margin)
        if box is None:
            return point
        x, y = point
        x0, y0, x1, y1 = box
        exits = [(x0 - margin, y), (x1 + margin, y), (x, y0 - margin), (x, y1 + margin)]
        step = min(exits, key=lambda e: distance(e, point))
        if step in seen:
            free = [e for e in exits if inside(e, boxes, margin) is None]
            if free:
                return min(free, key=lambda e: distance(e, point))
            fail(f"cluster at ({x:.3f}, {y:.3f}) finds no way out of the memories")
        seen.add(point)
        point = step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = []
    for line in open(args.registers):
        fields = line.split()
        if len(fields) != 5:
            fail(f"cannot read '{line.strip()}'")
        name, unit, domain, x, y = fields
        registers.append((name, unit, domain, float(x), float(y)))
    if not registers:
        fail("no registers")
    boxes = [tuple(map(float, line.split()[1:5])) for line in open(args.macros) if line.strip()]

    # One cluster for every 200 registers of each unit
    by_unit = collections.defaultdict(list)
    for register in registers:
        by_unit[register[1]].append((register[3], register[4]))
    centres = []
    for unit in sorted(by_unit):
        points = by_unit[unit]
        if len(points) < SMALL_UNIT:
            continue
        count = max(1, round(len(points) / PER_CLUSTER))
        centres += [(unit, c) for c in kmeans(points, count)]
    if len(centres) > args.count:
        fail(f"{len(centres)} unit clusters exceed the count of {args.count}")

    # Then the register farthest from every cluster, one at a time
    points = [(r[3], r[4]) for r in registers]
    while len(centres) < args.count:
        far = max(range(len(points)), key=lambda i: min(distance(points[i], c) for _, c in centres))
        centres.append((registers[far][1] + "+", points[far]))

    # Refinement
    # A cluster that holds the farthest register moves to the middle of its
    # registers' extent, which lowers the largest distance while no other
    # register ends farther away; the base's plan keeps no margin for the
    # detailed placement otherwise.
    def largest(candidate):
        return max(min(distance(p, c) for _, c in candidate) for p in points)

    worst_now = largest(centres)
    for _ in range(200):
        groups = collections.defaultdict(list)
        for point in points:
            groups[nearest(point, [c for _, c in centres])].append(point)
        improved = False
        for index in sorted(groups, key=lambda i: -max(distance(p, centres[i][1]) for p in groups[i])):
            group = groups[index]
            middle = ((min(p[0] for p in group) + max(p[0] for p in group)) / 2,
                      (min(p[1] for p in group) + max(p[1] for p in group)) / 2)
            trial = list(centres)
            trial[index] = (centres[index][0], middle)
            trial_worst = largest(trial)
            if trial_worst < worst_now - 0.01:
                centres, worst_now, improved = trial, trial_worst, True
                break
        if not improved:
            break

    # Out of the memories and inside the core
    x0, y0, x1, y1 = args.core
    placed = []
    for unit, (x, y) in centres:
        x = min(max(x, x0 + args.margin), x1 - args.margin)
        y = min(max(y, y0 + args.margin), y1 - args.margin)
        placed.append((unit, outside((x, y), boxes, args.margin)))

    # Clock of most of the registers nearest each cluster
    votes = collections.defaultdict(collections.Counter)
    worst = 0.0
    for register in registers:
        index = nearest((register[3], register[4]), [c for _, c in placed])
        votes[index][register[2]] += 1
        worst = max(worst, distance((register[3], register[4]), placed[index][1]))

    with open(args.out, "w") as out:
        out.write("# cluster  unit  clock  x  y (um)\n")
        for index, (unit, (x, y)) in enumerate(placed):
            clock = votes[index].most_common(1)[0][0] if votes[index] else "clk"
            out.write(f"{index} {unit} {clock} {x:.3f} {y:.3f}\n")
    print(f"clusters: {len(placed)} clusters, largest register distance {worst:.1f} um")


if __name__ == "__main__":
    main()
