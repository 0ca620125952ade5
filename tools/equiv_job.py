#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job writer and runner, netlist against RTL
# ============================================================================
"""Prove a netlist of spmv_engine equal to its RTL with eqcheck.

The reference comes from `gatesyn ref`. eqcheck refuses paths through links
and inputs in its working folder, so the job runs in the real work folder
with every input copied one folder below it. Only exit 0 passes.
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

TOP = "spmv_engine"
CLOCKS = ["clk", "ring_clk"]
SCAN_OUTPUT = "scan_out"
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]


def libraries(lib_dir):
    found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib")))
    found.append(os.path.join(lib_dir, "fakeregfile_128x64.lib"))
    for path in found:
        if not os.path.isfile(path):
            sys.exit(f"equivalence: library {path} is missing")
    return [os.path.realpath(path) for path in found]


def netlist_without_scan_output(source, target):
    # The chains are stitched in layout, so the scan outputs are compared in
    # neither design. The port becomes a plain wire and keeps its drivers.
    text = open(source).read()
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equivalence: no module {TOP} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"equivalence: {source} has no port {SCAN_OUTPUT}")
    ports.remove(SCAN_OUTPUT)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + SCAN_OUTPUT + r"\s*;",
                          r"wire\1 " + SCAN_OUTPUT + ";", text, count=1)
    if count != 1:
        sys.exit(f"equivalence: no output declaration of {SCAN_OUTPUT} in {source}")
    with open(target, "w") as out:
        out.write(text)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        return subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Work folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(args.lib_dir)

    # Reference
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", TOP, "-o", reference,
               "--findings", os.path.join(work, "findings.txt"),
               "--remove-port", SCAN_OUTPUT]
    for lib in libs:
        command += ["--lib", lib]
    for define in args.define:
        command += ["-D", define]
    command += [os.path.realpath(source) for source in args.sources]
    if run(command, os.path.join(work, "ref.log")) != 0:
        sys.exit(f"equivalence: the reference was not written, see {work}/ref.log")

    # Candidate and hints
    netlist_without_scan_output(args.netlist, os.path.join(inputs, "net.v"))
    if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
        sys.exit(f"equivalence: {args.stages} holds no synthesis stages")
    shutil.copytree(args.stages, os.path.join(inputs, "stages"), symlinks=False)

    # Job
    # Two clocks: glitches and crossings are left to the crossing check.
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"ignored_cells: {quoted(PHYSICAL_CELLS)}",
        "hints: ['in/stages']",
        "report_json: report.json",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "",
    ])
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)

    # Proof
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.log"), cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, f"refused or failed ({status})")
    print(f"equivalence: {args.netlist}: {verdict}, see {work}/eqcheck.log")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
