#!/usr/bin/env python3
# ============================================================================
# handoff_netlist_compare.py : two gate netlists of one block, connection by connection
# ============================================================================

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|.*?)\s*\)\s*(?=,|$)", re.S)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if header is None:
        sys.exit(f"FAIL  {path} holds no module")
    body = header.group(3)

    ports = {name: (direction, width or "") for direction, width, name in DECLARATION.findall(body)}
    assigns = sorted((left, right) for left, right in ASSIGN.findall(body))
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip()
        if name in instances:
            sys.exit(f"FAIL  {path} names instance {name} twice")
        instances[name] = (cell, tuple(sorted((pin, " ".join(net.split())) for pin, net in CONNECTION.findall(pins))))
    return header.group(1), ports, assigns, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("routed")
    arguments = parser.parse_args()

    top, ports, assigns, instances = read_netlist(arguments.handoff)
    routed_top, routed_ports, routed_assigns, routed_instances = read_netlist(arguments.routed)

    faults = []
    if top != routed_top:
        faults.append(f"module {top} against {routed_top}")
    if ports != routed_ports:
        differing = sorted(set(ports.items()) ^ set(routed_ports.items()))
        faults.append(f"{len(differing)} port declarations differ: {differing[:3]}")
    if assigns != routed_assigns:
        faults.append(f"assignments differ: {len(assigns)} against {len(routed_assigns)}")
    missing = sorted(set(routed_instances) - set(instances))
    extra = sorted(set(instances) - set(routed_instances))
    if missing:
        faults.append(f"{len(missing)} instances missing: {missing[:3]}")
    if extra:
        faults.append(f"{len(extra)} instances not in the routed netlist: {extra[:3]}")
    changed = sorted(name for name in set(instances) & set(routed_instances)
                     if instances[name] != routed_instances[name])
    for name in changed[:3]:
        mine = dict(instances[name][1])
        theirs = dict(routed_instances[name][1])
        pins = sorted(pin for pin in set(mine) | set(theirs) if mine.get(pin) != theirs.get(pin))
        faults.append(f"{name} ({instances[name][0]}) differs at {', '.join(f'{pin}: {mine.get(pin)} against {theirs.get(pin)}' for pin in pins[:2])}")
    if len(changed) > 3:
        faults.append(f"{len(changed) - 3} further instances differ")

    connections = sum(len(pins) for cell, pins in instances.values())
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)
    print(f"PASS  {top}: {len(ports)} port declarations, {len(instances)} instances and {connections} pin "
          f"connections equal, {len(assigns)} assignments")


if __name__ == "__main__":
    main()
