#!/usr/bin/env python3
# ============================================================================
# class_paths.py : worst path of each closure class, from an endpoint report
# ============================================================================

import argparse
import re
import sys

import pathlib

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import timing_triage  # noqa: E402

# Classes of the 1,200 MHz plan: the triage's classes, with the registers of
# the "other" class split by what they hold
OTHER = [
    ("queue row compare", re.compile(r"^banks\[\d\]\.bank\.queue\.(in_flight|same_row)\[")),
    ("advance logic",     re.compile(r"^shuffle\.advance_")),
    ("forwarded sum",     re.compile(r"^banks\[\d\]\.bank\.operand_sum\[")),
]
FANOUT = ("advance fan-out", re.compile(r"^shuffle\.advance_"))


def plan_class(path):
    base = timing_triage.path_class(path)
    if base != "reg other":
        return base
    end = path["endpoint"]
    for label, pattern in OTHER:
        if pattern.match(end):
            return label
    if FANOUT[1].match(path["startpoint"]):
        return FANOUT[0]
    return "reg other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="endpoint report of one mode, corner and check")
    parser.add_argument("--out", required=True, help="class and endpoint of each worst path")
    args = parser.parse_args()

    try:
        paths = timing_triage.read_report(pathlib.Path(args.report))["paths"]
    except timing_triage.TriageError as error:
        sys.exit(f"class_paths: {error}")
    worst = {}
    for path in paths:
        label = plan_class(path)
        if label is None:
            continue
        if label not in worst or path["slack"] < worst[label]["slack"]:
            worst[label] = path
    if not worst:
        sys.exit(f"class_paths: no classified path in {args.report}")
    with open(args.out, "w") as out:
        for label in sorted(worst, key=lambda k: worst[k]["slack"]):
            path = worst[label]
            out.write(f"{label.replace(' ', '_')} {path['slack']:.2f} {path['startpoint']} {path['endpoint']}\n")
    print(f"class_paths: {len(worst)} classes from {len(paths)} endpoints")


if __name__ == "__main__":
    main()
