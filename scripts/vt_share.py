#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold voltage mix of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PERCENT = 32.0
FLAVOUR            = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY      = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION        = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign)\b")
INSTANCE           = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(.*\)$", re.S)
NAMES              = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"vt_share: FAIL: {message}")
    sys.exit(1)


def read_instances(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if modules != [top]:
        fail(f"{path} holds modules {modules}, expected the flat top {top} alone")

    body = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;(.*)\bendmodule\b", text, re.S)
    if body is None:
        fail(f"{path}: no module body")

    masters = []
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            fail(f"{path}: unparsed statement '{statement[:100]}'")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts standard cells by threshold flavour.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="spmv_engine")
    parser.add_argument("--macro", action="append", default=["fakeregfile_128x64"])
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"missing netlist {arguments.netlist}")

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    for master in read_instances(arguments.netlist, arguments.top):
        if master in arguments.macro:
            macros += 1
            continue
        match = FLAVOUR.match(master)
        if match is None:
            fail(f"cell {master} is neither a standard cell nor a listed macro")
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cell in {arguments.netlist}")

    # Report
    print(f"vt_share: {arguments.netlist}")
    print(f"  {'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("SL", "L", "R"):
        share = 100.0 * counts[flavour] / total
        print(f"  {NAMES[flavour]:<8} {counts[flavour]:>8} {share:>7.1f}%")
    print(f"  {'total':<8} {total:>8}")
    print(f"  taps, fillers and decaps left out: {physical}; macros: {macros}")

    slvt_percent = 100.0 * counts["SL"] / total
    print(f"FIGURE slvt_share_percent {slvt_percent:.1f}")
    print(f"FIGURE lvt_share_percent {100.0 * counts['L'] / total:.1f}")
    print(f"FIGURE standard_cells {total}")

    if slvt_percent > SLVT_LIMIT_PERCENT:
        fail(f"SLVT share {slvt_percent:.1f}% is above {SLVT_LIMIT_PERCENT:.0f}%")
    print(f"vt_share: PASS: SLVT {slvt_percent:.1f}% of {total} cells, limit {SLVT_LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
