#!/usr/bin/env python3
# ============================================================================
# mutant_equiv.py : mutant unit proved against the design's unit
# ============================================================================
"""Prove one module of a patched copy of the RTL equal to the design's.

The patch is applied to a copy of the sources, gatesyn builds the unit from
the copy, and eqcheck proves that netlist against `gatesyn ref` of the unit
in the design's sources, from the unit's resets. Only exit 0 passes, and a
difference leaves its waves in difference.vcd.
"""

import argparse
import os
import shutil
import sys
import time

from equiv_job import libraries, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="PIN=LEVEL")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Work folder
    work = os.path.realpath(args.work)
    proof = os.path.join(work, "proof")
    inputs = os.path.join(proof, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(args.lib_dir)
    lib_options = [word for lib in libs for word in ("--lib", lib)]
    define_options = [word for define in args.define for word in ("-D", define)]

    # Mutant copy
    copy = os.path.join(work, "rtl")
    mutant_sources = []
    for source in args.sources:
        target = os.path.join(copy, os.path.relpath(source))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        mutant_sources.append(target)
    status = run(["patch", "-p1", "-d", copy, "-i", os.path.realpath(args.patch)],
                 os.path.join(work, "patch.log"))
    if status != 0:
        sys.exit(f"mutant: {args.patch} does not apply, see {work}/patch.log")

    # Mutant unit
    command = ["gatesyn", "--top", args.top, *lib_options, "--same-polarity",
               "--threads", str(args.threads), "--stages", os.path.join(inputs, "stages"),
               "-o", os.path.join(inputs, "net.v"), *define_options]
    for parameter in args.parameter:
        command += ["-G", parameter]
    command += mutant_sources
    if run(command, os.path.join(work, "synth.log")) != 0:
        sys.exit(f"mutant: the unit was not built, see {work}/synth.log")

    # Design unit as the reference
    command = ["gatesyn", "ref", "--top", args.top, *lib_options, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "findings.txt"), *define_options]
    command += [os.path.realpath(source) for source in args.sources]
    if run(command, os.path.join(work, "ref.log")) != 0:
        sys.exit(f"mutant: the reference was not written, see {work}/ref.log")

    # Job
    # Both sides start from the unit's resets, because a mutant may differ
    # only in states that no reset reaches.
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    levels = ", ".join(f"{pin}: {level}" for pin, level in (item.split("=", 1) for item in args.reset))
    job = "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"reset: {{{levels}}}",
        f"reset_cycles: {args.reset_cycles}",
        "hints: ['in/stages']",
        "report_json: report.json",
        "trace_vcd: difference.vcd",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "",
    ])
    with open(os.path.join(proof, "job.yaml"), "w") as out:
        out.write(job)

    # Proof
    start = time.monotonic()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(proof, "eqcheck.log"), cwd=proof)
    seconds = time.monotonic() - start
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, "refused or failed")
    print(f"mutant: {os.path.basename(args.patch)} in {args.top}: {verdict} "
          f"(exit {status}, {seconds:.0f} s), see {proof}/eqcheck.log")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
