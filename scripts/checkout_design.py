#!/usr/bin/env python3
# ============================================================================
# checkout_design.py : design file of a level made in a checkout
# ============================================================================
"""Writes a level's design file for sign-off from the project's root.

The RTL, its include folders, the flow settings, the constraints and the
specification are taken from the checkout; the bench, its data and the
model stay the project's, since they are locked.
"""

import argparse
import json
import sys
from pathlib import Path


def in_checkout(checkout, path):
    return str(Path(checkout) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the level's design file in the checkout")
    parser.add_argument("--checkout", required=True, help="the checkout, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [in_checkout(args.checkout, path) for path in design["files"]]
    design["inc"] = [in_checkout(args.checkout, path) for path in design["inc"]]
    design["flow"]["config"] = in_checkout(args.checkout, design["flow"]["config"])
    design["flow"]["sdc"] = [in_checkout(args.checkout, path) for path in design["flow"]["sdc"]]
    if design.get("spec"):
        design["spec"] = in_checkout(args.checkout, design["spec"])

    missing = [path for path in design["files"] if not Path(path).is_file()]
    if missing:
        print("FAIL  design files missing from the checkout: " + " ".join(missing))
        return 1

    text = json.dumps(design, indent=2) + "\n"
    out = Path(args.out)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
