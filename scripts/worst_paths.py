#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : five worst sign-off paths, by class
# ============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------ classes
# Each entry: start instance, end pin (instance/pin) and a cell that must
# lie on the data path, as regular expressions matched from the start of
# the name. None takes any cells, and NO_CELLS a path with no cell between
# the two registers. The first entry that matches names the class.
LANE = r"g_lane\[\d+\]\.u_lane\."
NO_CELLS = ""

CLASSES = [
    # setup
    (LANE + r"u_vfilter\.half", LANE + r"u_hadamard\.rows\[", r"FAx",
     "vertical filter into the Hadamard rows (difference and row butterfly), "
     "a ripple of full adders"),
    (LANE + r"output_row\[", LANE + r"u_hadamard\.coefficients\[", r"FAx",
     "output row sign select into the Hadamard coefficients, a ripple of full adders"),
    (LANE + r"u_hadamard\.rows\[", LANE + r"u_hadamard\.coefficients\[", r"FAx",
     "Hadamard column sum into the coefficients, a ripple of full adders"),
    (LANE + r"u_vector\.(component|changed|moved)", LANE + r"u_vector\.(current|row_start)_[xy]\[", None,
     "candidate CPMV select through the gradient adders into the subblock walk"),
    (r"u_regs\.ap_addr_q\[", r"hrdata\[", None,
     "register block read mux to hrdata"),
    (r"u_rst_sync\.", r"u_regs\.u_clk_reset_sync\.", None,
     "compute reset into the bus side's reset synchronizer, bounded by its maximum delay"),
    (r"u_regs\.(ack|req)_q", r"u_regs\.u_(ack|req)_sync\.", None,
     "handshake request or acknowledge into its synchronizer, bounded by its maximum delay"),
    (r"u_regs\.snap_hold_q\[", r"u_regs\.", None,
     "held snapshot across the crossing into the bus registers, bounded by its maximum delay"),

    # hold
    (r".", r".*/SI$", NO_CELLS,
     "scan chain hop, QN straight into the next flop's SI"),
    (r"u_ref_load\.data_q\[", LANE + r"u_read\.u_ram_[ab]\.u_macro/wd_in\[", None,
     "shared reference write data to a window macro's wd_in"),
]

CHECKS = {"setup": ("SS", "setup.rpt", "max"), "hold": ("FF", "hold.rpt", "min")}
MODES = ("func", "shift")


class ReportError(Exception):
    pass


# ------------------------------------------------------------------ report
def blocks(text):
    parts = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [part for part in parts if part.startswith("Startpoint: ")]


def parse_path(block, path_type, source):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    kind = re.search(r"^Path Type: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival = re.findall(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
    required = re.findall(r"^\s+(-?[\d.]+)\s+data required time", block, re.M)
    if not (start and end and kind and group and slack and arrival and required):
        raise ReportError(f"{source}: a path without start, end, type, group, times or slack")
    if kind.group(1) != path_type:
        raise ReportError(f"{source}: path type {kind.group(1)}, expected {path_type}")

    # The report is in ns at four digits, so the slack must follow from the
    # two times to within a rounding step.
    late = float(required[0]) - float(arrival[0])
    figure = float(slack.group(1))
    if abs((late if path_type == "max" else -late) - figure) > 0.00015:
        raise ReportError(f"{source}: slack {figure} does not follow from the times of {start.group(1)}")

    # Data path: from the start point's own pin to the data arrival
    launch = block[:block.index("data arrival time")]
    points = re.findall(r"^.*?[\^v] (\S+) \((\S+)\)\s*$", launch, re.M)
    name = start.group(1)
    begin = next((index for index, (pin, _) in enumerate(points) if pin == name or pin.startswith(name + "/")), None)
    if begin is None or not points:
        raise ReportError(f"{source}: cannot find the data path of {name}")
    data = points[begin:]
    cells = [cell for pin, cell in data[1:-1] if not pin.startswith(name + "/")]
    return {
        "start": name,
        "end": end.group(1),
        "end_pin": data[-1][0],
        "group": group.group(1).strip(),
        "slack": figure * 1000.0,
        "cells": cells,
    }


def read_paths(folder, mode, check):
    corner, report, path_type = CHECKS[check]
    path = f"{folder}/timing/{mode}/{corner}/{report}"
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    found = blocks(text)
    if not found:
        raise ReportError(f"{path}: no paths")
    return [parse_path(block, path_type, path) for block in found]


# ------------------------------------------------------------------ class
def classify(path):
    for start, end, cell, name in CLASSES:
        if not re.match(start, path["start"]) or not re.match(end, path["end_pin"]):
            continue
        if cell == NO_CELLS and path["cells"]:
            continue
        if cell and not any(re.match(cell, item) for item in path["cells"]):
            continue
        return name
    return None


# ------------------------------------------------------------------ table
def register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def end_name(path):
    instance, _, pin = path["end_pin"].rpartition("/")
    if not instance:
        return path["end_pin"]
    return f"{register(instance)}/{pin}" if pin != "D" else register(instance)


def table(rows, headers):
    widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of the design, e.g. build/signoff/ame")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    try:
        paths = {(mode, check): read_paths(arguments.run, mode, check) for mode in MODES for check in CHECKS}
    except ReportError as error:
        print(f"FAIL  {error}")
        return 2

    unclassified = 0
    for check, (corner, _, _) in CHECKS.items():
        worst = sorted(paths[("func", check)], key=lambda path: path["slack"])[:arguments.count]
        if len(worst) < arguments.count:
            print(f"FAIL  only {len(worst)} {check} paths at {corner}, {arguments.count} asked for")
            return 2
        rows = []
        for rank, path in enumerate(worst, 1):
            name = classify(path)
            if name is None:
                unclassified += 1
                name = "unclassified"
            rows.append((str(rank), f"``{register(path['start'])}``", f"``{end_name(path)}``",
                         f"{path['slack']:.1f}", name))
        print(f"The {len(worst)} worst {check} paths at {corner} in functional mode are listed in the following table.\n")
        print(table(rows, ("Rank", "Start", "End", "Slack (ps)", "Class")))
        print()

    # ------------------------------------------------------------------ modes
    rows = []
    for check, (corner, _, _) in CHECKS.items():
        func = min(path["slack"] for path in paths[("func", check)])
        shift = min(path["slack"] for path in paths[("shift", check)])
        rows.append((f"{check.capitalize()} at {corner}", f"{func:.1f}", f"{shift:.1f}",
                     "equal" if f"{shift:.1f}" == f"{func:.1f}" else "yes" if shift < func else "no"))
    print("The worst slack of each mode is compared in the following table.\n")
    print(table(rows, ("Check", "Functional (ps)", "Shift (ps)", "Shift worse")))

    if unclassified:
        print(f"\nFAIL  {unclassified} unclassified paths: add a class for them")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
