#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : hand-off GDS without time stamps
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"ERROR: top cells {tops} in {args.source}, expected {args.top} alone")

    # The library and structure records carry the time of writing unless
    # told not to, and a rebuilt view must be byte-equal.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = args.top
    layout.write(args.target, options)

    written = db.Layout()
    written.read(args.target)
    if not db.LayoutDiff().compare(layout, written, db.LayoutDiff.Silent):
        sys.exit(f"ERROR: {args.target} differs from {args.source} in its layout")


if __name__ == "__main__":
    main()
