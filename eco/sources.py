#!/usr/bin/env python3
# ============================================================================
# sources.py : patched copy of the sources for the ECO
# ============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests"]


def fail(message):
    print(f"sources: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)

    # Copy
    for folder in COPIED:
        shutil.copytree(folder, source / folder)
    shutil.copy(args.design, source / "design.json")

    # Patches, in the order given, with no fuzz
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "-F0", "--forward", "--no-backup-if-mismatch", "-s",
             "-d", str(source), "-i", str(pathlib.Path(patch).resolve())],
            capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        rejects = list(source.rglob("*.rej")) + list(source.rglob("*.orig"))
        if rejects:
            fail(f"{patch} left {rejects[0]}")
        print(f"applied {patch}")

    # Design description of the copy
    design = json.loads((source / "design.json").read_text())
    prefix = source.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    cases = f"+cases={prefix}tests/cases"
    bench["plusargs"] = [f"{plusargs} {cases}" for plusargs in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    for name in design["files"] + bench["files"] + [design["model"]]:
        if not pathlib.Path(name).is_file():
            fail(f"{name} is missing from the copy")

    # File lists of the own checks point into the copy
    for listing in sorted((source / "tb").glob("*.f")):
        lines = listing.read_text().splitlines()
        listing.write_text("".join(
            (prefix + line if line.split("/")[0] in COPIED else line) + "\n" for line in lines))

    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out / 'design.json'}")


if __name__ == "__main__":
    main()
