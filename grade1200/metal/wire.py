#!/usr/bin/env python3
# ============================================================================
# wire.py : routed length of the revision's changed nets
# ============================================================================

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                     r"\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


def wire_lengths(path, names):
    text = open(path).read()
    match = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if not match:
        sys.exit(f"wire: no NETS section in {path}")
    lengths = {}
    for block in match.group(1).split(";"):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block[2:].split()[0].replace("\\", "")
        if name not in names:
            continue
        total = 0
        for layer, x1, y1, x2, y2 in SEGMENT.findall(block):
            x2 = int(x1) if x2 == "*" else int(x2)
            y2 = int(y1) if y2 == "*" else int(y2)
            total += abs(x2 - int(x1)) + abs(y2 - int(y1))
        lengths[name] = total / 1000
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the metal step's report")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    args = parser.parse_args()

    names = [line.split(":")[0].strip().replace("\\", "")
             for line in open(args.report) if re.match(r"^  \S+: (new|lost|gained)", line)]
    if not names:
        sys.exit(f"wire: no changed net in {args.report}")
    base = wire_lengths(args.base, set(names))
    revision = wire_lengths(args.revision, set(names))
    print(f"{'net':<24} {'base um':>9} {'revision um':>12}")
    for name in names:
        print(f"{name:<24} {base.get(name, 0.0):>9.1f} {revision.get(name, 0.0):>12.1f}")
    print(f"{len(names)} changed nets: {sum(base.values()):.1f} um in the base, "
          f"{sum(revision.values()):.1f} um in the revision (segments on M1 to M9, vias left out)")


if __name__ == "__main__":
    main()
