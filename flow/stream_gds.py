#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : final DEF and cell layouts merged into GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------ reader
    # The layer map and reader settings are the platform's. Its LEF paths
    # count from the DEF's folder, so they are replaced by the full paths
    # given here; without them the vias are lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")

    # ------------------------------------------------------------------ cells
    # Each placed cell must come from a layout file, except macros, which
    # the platform ships without one and which stay LEF outlines.
    drawn = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        drawn.update(cell.name for cell in source.each_cell())
    with open(args.def_file) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    masters = set(re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M))
    blocks = set()
    for path in args.lef:
        with open(path) as handle:
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", handle.read(), re.M | re.S):
                if re.search(r"^\s*CLASS BLOCK", body, re.M):
                    blocks.add(name)
    missing = sorted(masters - drawn - blocks)
    if missing:
        sys.exit(f"ERROR: {len(missing)} cells have no layout: {' '.join(missing[:5])}")
    placed = sum(1 for _ in top.each_inst())
    cells = sum(1 for line in components.group(2).splitlines() if line.lstrip().startswith("- "))
    if placed < cells:
        sys.exit(f"ERROR: {placed} instances in the layout, {cells} in the DEF")

    # ------------------------------------------------------------------ vias
    index = {(info.layer, info.datatype): layer for layer, info in
             ((layer, layout.get_info(layer)) for layer in layout.layer_indexes())}
    cuts = 0
    for number in (21, 25, 35, 45, 55, 65):
        if (number, 0) in index:
            cuts += sum(1 for _ in top.begin_shapes_rec(index[(number, 0)]))
    if cuts == 0:
        sys.exit("ERROR: the layout has no signal vias")

    layout.write(args.out)
    print(f"{args.out}: {placed} instances, {len(masters & blocks)} macro masters as outlines, {cuts} cuts on V1 to V6")


if __name__ == "__main__":
    main()
