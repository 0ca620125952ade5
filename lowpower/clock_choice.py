#!/usr/bin/env python3
# ============================================================================
# clock_choice.py : memory clock thresholds from the search tables
# ============================================================================

import argparse
import re
import sys

FLAVOURS = ("L", "R", "SL")


def read_search(path):
    window = None
    choices = {}
    done = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "window":
            window = tuple(float(value) for value in words[2:5])
        elif words[0] == "choice":
            memory, gate, buffer = words[2], words[3], words[4]
            if gate not in FLAVOURS or buffer not in FLAVOURS + ("-",):
                sys.exit(f"clock_choice: cannot read '{line.strip()}' in {path}")
            choices[(memory, gate, buffer)] = [float(value) for value in words[5:7]]
        elif re.match(r"^memory_clock_search: done at", line):
            done = True
    if window is None or not choices or not done:
        sys.exit(f"clock_choice: {path} holds no finished search")
    return window, choices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--search", default="lowpower-clock-search", help="the make target that ran the search")
    args = parser.parse_args()

    corners = {"ss": read_search(args.ss), "ff": read_search(args.ff)}
    memories = sorted({memory for memory, _, _ in corners["ss"][1]})
    lines = []
    for memory in memories:
        ranked = []
        # A memory whose gates hang on the tree itself has no buffer ("-")
        buffers = sorted({buffer for name, _, buffer in corners["ss"][1] if name == memory})
        if buffers != sorted(FLAVOURS) and buffers != ["-"]:
            sys.exit(f"clock_choice: {memory} has buffer flavours {buffers} in {args.ss}")
        for gate in FLAVOURS:
            for buffer in buffers:
                worst = 0.0
                for window, choices in corners.values():
                    low, high, mean = window
                    times = choices.get((memory, gate, buffer))
                    if times is None:
                        sys.exit(f"clock_choice: no arrival for {memory} {gate} {buffer}")
                    # Distance from the window's mean as a share of the distance
                    # from the mean to the edge on that side, so 1 is the edge
                    worst = max(worst, *((mean - time) / (mean - low) if time < mean
                                         else (time - mean) / (high - mean) for time in times))
                ranked.append((worst, (gate, buffer).count("SL"), gate, buffer))
        worst, _, gate, buffer = min(ranked)
        if worst > 1.0:
            sys.exit(f"clock_choice: no choice puts {memory} inside the register window")
        lines.append(f"{memory:<30} {gate:<4} {buffer:<4} {worst:.2f}")

    with open(args.out, "w") as out:
        out.write("# ============================================================================\n")
        out.write("# clock_fixes.txt : thresholds of the memory clock gates and buffers\n")
        out.write("# ============================================================================\n\n")
        out.write(f"# Written by lowpower/clock_choice.py from make {args.search}.\n")
        out.write("# Register file                Gate Buffer Worst distance from the window's\n")
        out.write("#                                          mean, as a share of the way to its edge\n")
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
