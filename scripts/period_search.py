#!/usr/bin/env python3
# ============================================================================
# period_search.py : an earlier core period left in a build's inputs
# ============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ps", type=int, required=True, help="the period that must not appear")
    parser.add_argument("--allow", action="append", default=[], metavar="FILE=REASON")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # The period in ps, in ns and with a thousands separator
    ps = str(args.period_ps)
    ns = f"{args.period_ps / 1000:g}"
    spellings = {ps, ns, f"{args.period_ps:,}"}
    pattern = re.compile(r"(?<![\w.,])(" + "|".join(re.escape(s) for s in sorted(spellings)) + r")(?![\w,]|\.\d)")

    allowed = {}
    for entry in args.allow:
        name, _, reason = entry.partition("=")
        if not reason:
            sys.exit(f"period_search: --allow {entry} gives no reason")
        allowed[name] = reason

    failed = 0
    searched = 0
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"period_search: FAIL: missing {name}")
            failed += 1
            continue
        searched += 1
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if not pattern.search(line):
                continue
            if name in allowed:
                print(f"allowed  {name}:{number}: {line.strip()}  ({allowed[name]})")
            else:
                print(f"FOUND    {name}:{number}: {line.strip()}")
                failed += 1

    unused = [name for name in allowed if name not in args.files]
    for name in unused:
        print(f"period_search: FAIL: allowed file {name} is not searched")
        failed += 1

    print(f"FIGURE period_search_files {searched}")
    if failed:
        print(f"period_search: FAIL: {failed} finding(s) of {' / '.join(sorted(spellings))}")
        sys.exit(1)
    print(f"period_search: PASS: {searched} files hold no {' / '.join(sorted(spellings))} but the allowed lines")


if __name__ == "__main__":
    main()
