#!/usr/bin/env python3
# ============================================================================
# compare_gds_layers.py : layers that differ between two GDS files
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"compare_gds_layers: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            words = name.group(1).split()
            names[(int(source.group(1)), int(source.group(2)))] = words[-2] if len(words) >= 2 else name.group(1)
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties file")
    parser.add_argument("--allowed", nargs="*", default=None, help="layers that may differ")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        layouts.append(layout)
    base, revision = layouts
    tops = [top_cell(base, args.base), top_cell(revision, args.revision)]

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Hierarchical XOR, so that the unchanged cells cost nothing
    store = db.DeepShapeStore()
    rows = []
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        count = difference.count()
        rows.append((key, names.get(key, "?"), count, area))

    changed = [row for row in rows if row[2] > 0]
    with open(args.out, "w") as out:
        out.write("# layer  datatype  name  shapes of the XOR  XOR area (um2)\n")
        for (layer, datatype), name, count, area in rows:
            out.write(f"{layer:5d} {datatype:4d}  {name:10s} {count:8d} {area:12.4f}\n")
    print(f"layers compared: {len(rows)}; layers that differ: "
          + (", ".join(f"{name} ({layer}/{datatype})" for (layer, datatype), name, _, _ in changed) or "none"))
    if args.allowed is not None:
        outside = [name for _, name, _, _ in changed if name not in args.allowed]
        if outside:
            print(f"compare_gds_layers: FAIL, layers outside {' '.join(args.allowed)} differ: {' '.join(outside)}")
            return 1
        print("compare_gds_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
