#!/usr/bin/env python3
# ============================================================================
# area_table.py : standard-cell area of a netlist by unit and class
# ============================================================================
"""Sums the standard-cell area of a flat netlist or a DEF by unit of the
design and by class of cell. Cell sizes are read from the LEF files given.
Every instance must have a size and fall into a unit and a class, and the
sums must agree with the total, or the script stops with an error.
Fill, decap, tap and end cells are counted apart and left out of the
area, as sign-off's cell area leaves them out; with --expect the total
must equal that figure to 0.01 um2."""

import argparse
import collections
import re
import sys

# ------------------------------------------------------------------ units
LANE_UNITS = [
    ("vector derivation", ("u_vector",)),
    ("filter", ("u_hfilter", "u_vfilter")),
    ("SATD", ("u_hadamard", "u_satd")),
    ("window read", ("u_read", "u_address")),
]

TOP_UNITS = [
    ("source store", ("u_src_store",)),
    ("rate adder", ("u_rate",)),
    ("minimum network", ("u_compare",)),
    ("result queue", ("u_res_queue",)),
    ("sequencer", ("u_seq",)),
    ("register block", ("u_regs",)),
    ("reference load", ("u_ref_load",)),
    ("reset synchronizers", ("u_rst_sync", "u_hrst_sync", "u_fabric_rst_sync")),
]

# ------------------------------------------------------------------ classes
# Cells that the flow adds carry its instance names; the cell type decides
# the class of the rest.
CLASSES = ["flops", "lockup latches", "clock gates", "logic", "logic rebuilt by repair",
           "repair buffers", "hold buffers", "clock tree", "spares", "ties"]
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|split|input|output|load_slew|wire|max_length|place|max_cap|fanout)\d+$")
REBUILT = re.compile(r"^remap\d+$")
CLOCK_TREE = re.compile(r"^clk(buf|load)_")
SPARE = re.compile(r"^spare_")


def fail(message):
    sys.stderr.write("AREA TABLE ERROR: %s\n" % message)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_sizes(paths):
    sizes = {}
    macro = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.S | re.M)
    size = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in macro.finditer(text):
            found = size.search(match.group(2))
            if not found:
                fail("%s: %s has no SIZE" % (path, match.group(1)))
            sizes[match.group(1)] = float(found.group(1)) * float(found.group(2))
    if not sizes:
        fail("no cell sizes in %s" % " ".join(paths))
    return sizes


def read_def(path):
    instances = []
    inside = False
    declared = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("-"):
                continue
            match = component.match(line)
            if not match:
                fail("%s:%d: unparsed component" % (path, number))
            instances.append((plain(match.group(1)), match.group(2)))
    if declared is None:
        fail("%s: no COMPONENTS section" % path)
    if len(instances) != declared:
        fail("%s: %d components read, %d declared" % (path, len(instances), declared))
    return instances


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        fail("%s: %d modules, expected one flat module" % (path, len(modules)))
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in statement.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances.append((plain(match.group(2)), cell))
    if not instances:
        fail("%s: no instances" % path)
    return instances


def unit_of(name):
    lane = re.match(r"^g_lane\[(\d+)\]\.u_lane\.(\w+)", name)
    if lane:
        for unit, parts in LANE_UNITS:
            if lane.group(2) in parts:
                return "lane %s %s" % (lane.group(1), unit)
        return "lane %s control" % lane.group(1)
    top = re.match(r"^(\w+)\.", name)
    if top:
        for unit, parts in TOP_UNITS:
            if top.group(1) in parts:
                return unit
    return "top"


def class_of(name, cell):
    if TIE.match(cell):
        return "ties"
    if SPARE.match(name):
        return "spares"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if FLOP.match(cell):
        return "flops"
    if LATCH.match(cell):
        return "lockup latches"
    if HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    if REBUILT.match(name):
        return "logic rebuilt by repair"
    return "logic"


def lane_count(units):
    lanes = {int(unit.split()[1]) for unit in units if unit.startswith("lane ")}
    if lanes != set(range(len(lanes))):
        fail("lanes %s are not numbered from 0" % sorted(lanes))
    return len(lanes)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule]
    lines.append("  ".join(str(header[column]).ljust(widths[column]) for column in range(len(header))).rstrip())
    lines.append(rule)
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(row[column]).rjust(widths[column])
                                                  for column in range(1, len(header))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="a placed or routed DEF")
    source.add_argument("--netlist", help="a flat gate netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--run", required=True, help="the run and layout, for the table's title")
    parser.add_argument("--expect", type=float, help="sign-off's cell_area_um2 that the total must equal")
    parser.add_argument("--out", required=True, help="the reStructuredText tables to write")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    instances = read_def(args.def_file) if args.def_file else read_netlist(args.netlist)

    # ------------------------------------------------------------ sums
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_class = collections.defaultdict(lambda: [0, 0.0])
    counts = collections.Counter()
    fill = [0, 0.0]
    macros = [0, 0.0]
    total = 0.0
    for name, cell in instances:
        if cell not in sizes:
            fail("%s: cell %s has no size in the LEF files" % (name, cell))
        area = sizes[cell]
        if FILL.match(cell) or name.startswith("PHY_EDGE_ROW"):
            fill[0] += 1
            fill[1] += area
            continue
        if cell.startswith("fakeram"):
            macros[0] += 1
            macros[1] += area
            continue
        kind = class_of(name, cell)
        unit = unit_of(name) if kind in ("flops", "clock gates", "logic", "lockup latches") else kind
        by_unit[unit][kind] += area
        counts[unit] += 1
        by_class[kind][0] += 1
        by_class[kind][1] += area
        total += area

    unit_sum = sum(sum(parts.values()) for parts in by_unit.values())
    class_sum = sum(area for _, area in by_class.values())
    if abs(unit_sum - total) > 1e-6 or abs(class_sum - total) > 1e-6:
        fail("the units add up to %.4f and the classes to %.4f, not %.4f" % (unit_sum, class_sum, total))
    if args.expect is not None and abs(total - args.expect) > 0.01:
        fail("the standard cells add up to %.4f um2, not sign-off's %.4f" % (total, args.expect))

    # ------------------------------------------------------------ order
    lanes = lane_count(by_unit)
    order = ["lane %d %s" % (lane, unit) for lane in range(lanes) for unit, _ in LANE_UNITS + [("control", ())]]
    order += [unit for unit, _ in TOP_UNITS] + ["top"]
    order += [kind for kind in CLASSES if kind not in ("flops", "clock gates", "logic", "lockup latches")]
    unknown = [unit for unit in by_unit if unit not in order]
    if unknown:
        fail("units outside the table: %s" % unknown)

    # ------------------------------------------------------------ tables
    lines = [".. Written by scripts/area_table.py (make area-table); do not edit.", ""]
    lines += ["Standard-cell area of %s: %.1f um2 in %d cells. Fill, decap, tap and end "
              "cells (%d, %.1f um2) and macros (%d, %.1f um2) are left out." %
              (args.run, total, sum(counts.values()), fill[0], fill[1], macros[0], macros[1]), ""]

    rows = []
    for unit in order:
        if unit not in by_unit:
            continue
        parts = by_unit[unit]
        area = sum(parts.values())
        rows.append([unit, counts[unit], "%.1f" % parts["flops"], "%.1f" % parts["clock gates"],
                     "%.1f" % (area - parts["flops"] - parts["clock gates"]),
                     "%.1f" % area, "%.1f" % (100.0 * area / total)])
    rows.append(["total", sum(counts.values()), "%.1f" % by_class["flops"][1], "%.1f" % by_class["clock gates"][1],
                 "%.1f" % (total - by_class["flops"][1] - by_class["clock gates"][1]), "%.1f" % total, "100.0"])
    lines += table("The following table gives the area by unit; cells that the flow adds form units of "
                   "their own.", ["Unit", "Cells", "Flops um2", "Gates um2", "Other um2", "Area um2", "Share %"],
                   rows)

    lane_rows = []
    for unit, _ in LANE_UNITS + [("control", ())]:
        area = sum(sum(by_unit["lane %d %s" % (lane, unit)].values()) for lane in range(lanes))
        lane_rows.append(["%s, all lanes" % unit, "%.1f" % area, "%.1f" % (100.0 * area / total)])
    lines += table("The lanes' units summed over the %d lanes are given in the following table." % lanes,
                   ["Unit", "Area um2", "Share %"], lane_rows)

    class_rows = []
    for kind in CLASSES:
        cells, area = by_class.get(kind, [0, 0.0])
        class_rows.append([kind, cells, "%.1f" % area, "%.1f" % (100.0 * area / total)])
    class_rows.append(["total", sum(counts.values()), "%.1f" % total, "100.0"])
    lines += table("The following table gives the area by class of cell.",
                   ["Class", "Cells", "Area um2", "Share %"], class_rows)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("area table: %.1f um2 in %d cells, %d units, written to %s" % (total, sum(counts.values()),
                                                                           len(by_unit), args.out))


if __name__ == "__main__":
    main()
