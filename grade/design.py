#!/usr/bin/env python3
# ============================================================================
# design.py : design description of the 1 GHz grade
# ============================================================================
# The grade is release 1.1's function: its sources are the ECO's patched
# copy. This writes that copy's description with the grade's core period,
# which the bench takes as +period_ns.

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.1's design.json")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--config", required=True, help="the grade's layout settings")
    parser.add_argument("--sdc", required=True, help="the grade's layout constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.release).read_text())
    period_ns = args.period_ps / 1000
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("design: release 1.1 names the core clock clk once, and it does not")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    bench = design["bench"]
    if any("+period_ns" in plusargs for plusargs in bench["plusargs"]):
        sys.exit("design: release 1.1's bench runs already give a period")
    bench["plusargs"] = [f"{plusargs} +period_ns={period_ns}" for plusargs in bench["plusargs"]]
    design["flow"]["config"] = args.config
    design["flow"]["sdc"] = [args.sdc]

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out}: clk at {period_ns} ns")


if __name__ == "__main__":
    main()
