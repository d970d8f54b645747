#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : netlist copy for checks and simulation
# ============================================================================

import argparse
import re
import sys


def drop_port(text, port):
    """Turn an output port of the top into an internal wire."""
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit("ERROR: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"ERROR: the top has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"ERROR: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--flavour", help="threshold suffix every cell takes (L, SL, R)")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    for port in arguments.drop_port:
        text = drop_port(text, port)

    # The kit's simulation models exist for one threshold only. The
    # flavours share their function, so every cell takes that suffix.
    if arguments.flavour:
        text, count = re.subn(r"\b(\w+_ASAP7_75t_)(?:SL|L|R)\b", rf"\g<1>{arguments.flavour}", text)
        if count == 0:
            sys.exit("ERROR: no kit cells found")

    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
