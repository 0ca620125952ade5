#!/usr/bin/env python3
# ============================================================================
# period.py : the grade's core clock period, from its sign-off configuration
# ============================================================================
# The period is written once, as CORE_PERIOD_PS in the modes of the grade's
# sign-off configuration. make reads it here and exports it to every tool.

import re
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: period.py CONFIG.toml")
    with open(sys.argv[1], "rb") as config:
        modes = tomllib.load(config).get("mode", [])
    periods = {mode.get("vars", {}).get("CORE_PERIOD_PS") for mode in modes}
    if len(modes) < 2 or len(periods) != 1 or None in periods:
        sys.exit(f"period: {sys.argv[1]} must give every mode one CORE_PERIOD_PS, found {periods}")
    period = periods.pop()
    if not period.isdigit():
        sys.exit(f"period: CORE_PERIOD_PS {period!r} is not a whole number of ps")
    # Bench runs that the configuration names itself must run at that period
    with open(sys.argv[1]) as config:
        for given in re.findall(r"\+period_ns=([0-9.]+)", config.read()):
            if abs(float(given) * 1000 - int(period)) > 1e-6:
                sys.exit(f"period: {sys.argv[1]} runs a bench at +period_ns={given}, not {period} ps")
    print(period)


if __name__ == "__main__":
    main()
