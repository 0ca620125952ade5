#!/usr/bin/env python3
# ============================================================================
# timing_triage.py : endpoint slack by unit and path class
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Units and path classes
# ----------------------------------------------------------------------------

# Top-level instances of the RTL, in table order
UNITS = [
    (re.compile(r"^lanes\[(\d+)\]\."), "lanes[{}]"),
    (re.compile(r"^banks\[(\d+)\]\."), "banks[{}]"),
    (re.compile(r"^shuffle\."), "shuffle"),
    (re.compile(r"^entry\."), "entry"),
    (re.compile(r"^loader\."), "loader"),
    (re.compile(r"^readout\."), "readout"),
    (re.compile(r"^ring\."), "ring"),
    (re.compile(r"^(core|ring)_reset_sync\."), "reset_sync"),
    (re.compile(r"^spare_\d+_"), "spares"),
]
UNIT_ORDER = ([f"lanes[{i}]" for i in range(4)] + [f"banks[{i}]" for i in range(4)]
              + ["shuffle", "entry", "loader", "readout", "ring", "reset_sync", "spares", "ports"])

# Registers that end each multiply and add stage, as the stage balance check
# takes them
STAGES = [
    ("M1", re.compile(r"^lanes\[\d+\]\.lane\.multiplier\.m1_")),
    ("M2", re.compile(r"^lanes\[\d+\]\.lane\.multiplier\.m2_")),
    ("M3", re.compile(r"^lanes\[\d+\]\.lane\.multiplier\.result\[")),
    ("A1", re.compile(r"^banks\[\d+\]\.bank\.adder\.a1_")),
    ("A2", re.compile(r"^banks\[\d+\]\.bank\.adder\.a2_")),
    ("A3", re.compile(r"^banks\[\d+\]\.bank\.adder\.result\[")),
]
CLASS_ORDER = (["port in", "port out"] + [f"reg {stage}" for stage, _ in STAGES]
               + ["reg other", "gate enable", "scan chain", "memory in", "memory out",
                  "crossing", "reset"])

RESET_PORTS       = {"rst_n", "ring_rst_n"}
CLOCKS            = {"clk", "ring_clk"}
MEMORY_CELL       = "fakeregfile_128x64"
CLOCK_GATE_CELL   = re.compile(r"^ICG")
SYNCHRONIZER_D    = re.compile(r"^ring\.\w+_sync\.first_stage\S*/D$")
ROLES             = {"setup", "hold", "recovery", "removal", "output_setup", "output_hold"}
BOUNDS            = {"clock", "path_delay"}

HEADER  = re.compile(r"^# endpoint_report: (\w+) (SS|FF|TT) (setup|hold)$")
TRAILER = re.compile(r"^# endpoints (\d+) timed, (\d+) without a timed path$")
FIELDS  = ["slack", "role", "bound", "start_clock", "end_clock",
           "start_cell", "end_cell", "startpoint", "endpoint"]


class TriageError(Exception):
    pass


def unit_of(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def is_register(cell):
    return cell not in ("port", MEMORY_CELL)


def path_class(path):
    start, end = path["startpoint"], path["endpoint"]
    start_cell, end_cell = path["start_cell"], path["end_cell"]
    clocks = {path["start_clock"], path["end_clock"]}

    if start in RESET_PORTS or path["role"] in ("recovery", "removal"):
        return "reset"
    if SYNCHRONIZER_D.match(end) or (clocks <= CLOCKS and len(clocks) == 2):
        return "crossing"
    if start_cell == "port":
        return "port in"
    if end_cell == "port":
        return "port out"
    if end_cell == MEMORY_CELL:
        return "memory in"
    if start_cell == MEMORY_CELL:
        return "memory out"
    if not (is_register(start_cell) and is_register(end_cell)):
        return None
    if CLOCK_GATE_CELL.match(end_cell):
        return "gate enable"
    if end.endswith("/SI"):
        return "scan chain"
    if end.endswith("/D"):
        for stage, pattern in STAGES:
            if pattern.match(end):
                return f"reg {stage}"
        return "reg other"
    return None


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_report(path):
    if not path.is_file():
        raise TriageError(f"missing report {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise TriageError(f"empty report {path}")

    header = HEADER.match(lines[0])
    if not header:
        raise TriageError(f"{path}:1: no endpoint_report title line")
    mode, corner, check = header.groups()
    trailer = TRAILER.match(lines[-1])
    if not trailer:
        raise TriageError(f"{path}: ends without its endpoint count, so it is cut short")

    settings = {}
    paths = []
    endpoints = set()
    for number, line in enumerate(lines[1:-1], start=2):
        if line.startswith("# "):
            if paths:
                raise TriageError(f"{path}:{number}: comment among the endpoint lines: {line!r}")
            key, _, value = line[2:].partition(" ")
            settings[key] = value
            continue
        fields = line.split()
        if len(fields) != len(FIELDS):
            raise TriageError(f"{path}:{number}: {len(fields)} fields, expected {len(FIELDS)}: {line!r}")
        path_line = dict(zip(FIELDS, fields))
        try:
            path_line["slack"] = float(path_line["slack"])
        except ValueError:
            path_line["slack"] = math.nan
        if not math.isfinite(path_line["slack"]):
            raise TriageError(f"{path}:{number}: slack is not a number: {line!r}")
        if path_line["role"] not in ROLES:
            raise TriageError(f"{path}:{number}: unknown check {path_line['role']}: {line!r}")
        if path_line["bound"] not in BOUNDS:
            raise TriageError(f"{path}:{number}: unknown bound {path_line['bound']}: {line!r}")
        if path_line["endpoint"] in endpoints:
            raise TriageError(f"{path}:{number}: endpoint {path_line['endpoint']} listed twice")
        endpoints.add(path_line["endpoint"])
        path_line["line"] = number
        paths.append(path_line)

    count = int(trailer.group(1))
    if count != len(paths):
        raise TriageError(f"{path}: {len(paths)} endpoint lines, but the report counts {count}")
    if count == 0:
        raise TriageError(f"{path}: no timed endpoint")
    for key in ("design", "parasitics", "constraints"):
        if key not in settings:
            raise TriageError(f"{path}: no '# {key}' line")
    if settings.get("slack_ps", "").split() != FIELDS[1:]:
        raise TriageError(f"{path}: columns are not {' '.join(['slack_ps'] + FIELDS[1:])}")
    return {"mode": mode, "corner": corner, "check": check, "settings": settings,
            "untimed": int(trailer.group(2)), "paths": paths, "file": path}


def group_paths(report):
    groups = {}
    for path in report["paths"]:
        if path["end_cell"] == "port":
            unit = "ports"
        else:
            unit = unit_of(path["endpoint"])
        kind = path_class(path)
        if unit is None or kind is None:
            raise TriageError(f"{report['file']}:{path['line']}: cannot classify "
                              f"{path['startpoint']} -> {path['endpoint']} "
                              f"({path['role']}, {path['start_cell']} to {path['end_cell']})")
        group = groups.setdefault((unit, kind), {"count": 0, "worst": None, "tns": 0.0})
        group["count"] += 1
        group["tns"] += min(0.0, path["slack"])
        if group["worst"] is None or path["slack"] < group["worst"]["slack"]:
            group["worst"] = path
    return groups


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def write_table(reports, out):
    lines = ["Timing triage by unit and path class, generated by scripts/timing_triage.py",
             "Slack in ps, worst path of each endpoint.", ""]

    # Classes over all units, one column pair a report
    titles = [f"{report['mode']} {report['corner']} {report['check']}" for report in reports]
    lines += ["All units", "=========", "",
              f"{'class':<12}" + "".join(f" {title:>22}" for title in titles),
              f"{'':<12}" + " {:>9} {:>12}".format("endpoints", "worst") * len(reports)]
    for kind in CLASS_ORDER + ["all"]:
        cells = []
        for report in reports:
            members = [group for key, group in report["groups"].items() if kind in ("all", key[1])]
            if members:
                count = sum(group["count"] for group in members)
                worst = min(group["worst"]["slack"] for group in members)
                cells.append(f" {count:>9} {worst:>+12.2f}")
            else:
                cells.append(f" {'':>9} {'':>12}")
        if any(cell.strip() for cell in cells):
            lines.append(f"{kind:<12}" + "".join(cells))
    lines.append("")

    for report in reports:
        settings = report["settings"]
        paths = report["paths"]
        worst = min(path["slack"] for path in paths)
        tns = sum(min(0.0, path["slack"]) for path in paths)
        title = f"{report['mode']} {report['corner']} {report['check']}"
        lines += [title, "=" * len(title), "",
                  f"design       {settings['design']}",
                  f"parasitics   {settings['parasitics']}",
                  f"constraints  {settings['constraints']}",
                  f"endpoints    {len(paths)} timed, {report['untimed']} without a timed path",
                  f"worst slack  {worst:+.2f}",
                  f"TNS          {tns:.2f}", ""]
        lines.append(f"{'unit':<11} {'class':<12} {'endpoints':>9} {'worst':>9} {'TNS':>9}  worst path")
        groups = report["groups"]
        for key in sorted(groups, key=lambda key: (UNIT_ORDER.index(key[0]), CLASS_ORDER.index(key[1]))):
            group = groups[key]
            path = group["worst"]
            lines.append(f"{key[0]:<11} {key[1]:<12} {group['count']:>9} {path['slack']:>+9.2f} "
                         f"{group['tns']:>9.2f}  {path['startpoint']} -> {path['endpoint']}")
        lines.append("")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+", type=Path)
    args = parser.parse_args()

    try:
        reports = [read_report(path) for path in args.reports]
        for report in reports:
            report["groups"] = group_paths(report)
    except TriageError as error:
        print(f"timing_triage: FAIL: {error}")
        return 1

    write_table(reports, args.out)
    for report in reports:
        worst = min(path["slack"] for path in report["paths"])
        name = f"{report['mode']}_{report['corner'].lower()}_{report['check']}"
        print(f"FIGURE triage_{name}_worst_ps {worst:.2f}")
        print(f"FIGURE triage_{name}_groups {len(report['groups'])}")
    print(f"timing_triage: done, {len(reports)} reports, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
