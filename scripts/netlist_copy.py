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


def plain_flops(text, enable):
    """Scan flops become plain flops, once each scan enable pin is shown
    to follow the enable port through buffers and pairs of inverters."""
    instance = re.compile(r"^(\s*)SDFHx\d_ASAP7_75t_(\w+)(\s+\S+\s*\()(.*?\);)", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")

    drivers = {}
    for match in re.finditer(r"^\s*((?:BUF|HB|INV|TIELO)\w*_ASAP7_75t_\w+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = {name: net.strip() for name, net in pin.findall(match.group(2))}
        if "L" in pins:
            drivers[pins["L"]] = (enable, False)
        elif "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (pins["A"], match.group(1).startswith("INV"))

    # A tie to 0 counts as the enable, as on spare flops
    def follows_enable(net):
        inverted = False
        for _ in range(256):
            if net == enable:
                return not inverted
            if net not in drivers:
                return False
            net, inverts = drivers[net]
            inverted ^= inverts
        return False

    def swap(match):
        pins = dict(pin.findall(match.group(4)))
        if not follows_enable(pins.get("SE", "").strip()):
            sys.exit(f"ERROR: the scan enable of {match.group(3).strip(' (')} does not follow {enable}")
        kept = ",\n    ".join(f".{name}({net})" for name, net in pins.items() if name not in ("SE", "SI"))
        return f"{match.group(1)}DFFHQNx1_ASAP7_75t_{match.group(2)}{match.group(3)}{kept});"

    return instance.sub(swap, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--flavour", help="threshold suffix every cell takes (L, SL, R)")
    parser.add_argument("--scan-enable", help="port held at 0, whose scan flops become plain flops")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    for port in arguments.drop_port:
        text = drop_port(text, port)

    if arguments.scan_enable:
        text = plain_flops(text, arguments.scan_enable)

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
