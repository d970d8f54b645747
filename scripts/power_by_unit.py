#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py : sign-off power of a layout, summed by unit and clock gate
# ============================================================================
"""Sums the sign-off power check's per-instance table by unit of the design,
and lists each clock gate with the share of workload cycles in which its
enable is high, the registers behind it and the power of the registers and
tree buffers that it clocks.

Inputs: the folder of a sign-off run (its report.json, the power check's
instances.tsv in power/, the activity annotation that the power was
computed with in activity/, and the routed netlist that the run read in
layout/).  The table is
written as reStructuredText.  Every instance must fall into a unit, every
clock gate must have an annotated enable, and the units must add up to the
check's own total; otherwise the script stops with an error."""

import argparse
import collections
import json
import re
import sys

# Lane units: the submodule instance of ame_lane that each belongs to
LANE_UNITS = [
    ("vector derivation", ("u_vector",)),
    ("window read", ("u_read", "u_address")),
    ("filter", ("u_hfilter", "u_vfilter")),
    ("SATD", ("u_hadamard", "u_satd")),
]

# Units of the top: the instance of the top that each is
TOP_UNITS = [
    ("source store", ("u_src_store",)),
    ("reference load", ("u_ref_load",)),
    ("rate adder", ("u_rate",)),
    ("minimum network", ("u_compare",)),
    ("sequencer", ("u_seq",)),
    ("register block", ("u_regs",)),
    ("result queue", ("u_res_queue",)),
    ("reset synchronizers", ("u_rst_sync", "u_hrst_sync", "u_fabric_rst_sync")),
]

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_BUFFER = re.compile(r"^clk(buf|load)_")
REPAIR = re.compile(r"^(hold|rebuffer|input|output|remap|load_slew|split|wire|max_length|place)\d*")


def fail(message):
    sys.stderr.write("POWER TABLE ERROR: %s\n" % message)
    sys.exit(1)


def plain(name):
    """A netlist name as the power table writes it: no escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail("%s: header %s, expected %s" % (path, header, expected))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: %d fields, expected 6" % (path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s:%d: a power that is not a number" % (path, number))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail("%s holds no instances" % path)
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as annotation:
        for number, line in enumerate(annotation, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                # The annotation's own loop that applies the values follows them
                break
            match = pattern.match(line)
            if not match:
                fail("%s:%d: unparsed line" % (path, number))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instances of the flat netlist as name -> (cell, {pin: net})."""
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        fail("%s: no module" % path)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in statement.finditer(body.group(1)):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {name: plain(net) for name, net in pin.findall(match.group(3)) if net.strip()}
        instances[plain(match.group(2))] = (cell, pins)
    if not instances:
        fail("%s: no instances" % path)
    return instances


def unit_of(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if FILL.match(cell):
        return "fill and taps"
    if name.startswith("spare_") or TIE.match(cell):
        return "spares and ties"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if CLOCK_BUFFER.match(name):
        return "clock buffers"
    if REPAIR.match(name):
        return "repair buffers"
    lane = re.match(r"^g_lane\[(\d)\]\.u_lane\.(\w+)", name)
    if lane:
        for unit, instances in LANE_UNITS:
            if lane.group(2) in instances:
                return "lane %s %s" % (lane.group(1), unit)
        return "lane %s control" % lane.group(1)
    top = re.match(r"^(\w+)\.", name)
    if top:
        for unit, instances in TOP_UNITS:
            if top.group(1) in instances:
                return unit
    return "top glue"


def unit_order(lanes):
    order = []
    for lane in range(lanes):
        for unit, _ in LANE_UNITS:
            order.append("lane %d %s" % (lane, unit))
        order.append("lane %d control" % lane)
    order += [unit for unit, _ in TOP_UNITS]
    order += ["top glue", "clock buffers", "clock gates", "repair buffers", "spares and ties",
              "fill and taps", "macros"]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--run-folder", required=True, help="the folder of a sign-off run with its power check")
    parser.add_argument("--instances", help="the per-instance table to read in place of the run's own")
    parser.add_argument("--run", required=True, help="the run's name, for the table's title")
    parser.add_argument("--out", required=True, help="the reStructuredText table to write")
    args = parser.parse_args()

    try:
        with open(args.run_folder + "/report.json") as report:
            figures = json.load(report)["figures"]
        args.total_mw = float(figures["power_mw"])
        args.macro_mw = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("%s/report.json gives no power_mw and macro_power_mw: %s" % (args.run_folder, error))
    rows = read_instances(args.instances or args.run_folder + "/power/instances.tsv")
    activity = read_activity(args.run_folder + "/activity/activity.tcl")
    netlist = read_netlist(args.run_folder + "/layout/final.v")

    # The netlist leaves out fill and tap cells, which draw no power here
    missing = [name for name, (cell, values) in rows.items()
               if name not in netlist and not (FILL.match(cell) and values[3] == 0.0)]
    if missing:
        fail("%d instances of the power table are not in the netlist, such as %s" % (len(missing), missing[0]))

    # ------------------------------------------------------------ units
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0])
    for name, (cell, values) in rows.items():
        unit = unit_of(name, cell)
        entry = sums[unit]
        for index in range(4):
            entry[index] += values[index]
        entry[4] += 1
        if FLOP.match(cell):
            entry[5] += 1
    # The lane count is the level's, as its netlist shows it
    lanes = 1 + max((int(found.group(1)) for found in (re.match(r"^g_lane\[(\d+)\]\.", name) for name in rows) if found),
                    default=-1)
    if lanes < 1:
        fail("no instance of the power table lies in a lane")
    unknown = [unit for unit in sums if unit not in unit_order(lanes)]
    if unknown:
        fail("units outside the table: %s" % unknown)

    total_w = sum(entry[3] for entry in sums.values())
    macro_cells_w = sums["macros"][3]
    # The check adds the stated macro power to what the macros' Liberty gives
    listed_mw = 1e3 * total_w + (args.macro_mw - 1e3 * macro_cells_w)
    # The check's total is the sum of the same rows: allow only rounding
    if abs(listed_mw - args.total_mw) > 1e-6:
        fail("the units add up to %.3f mW with the stated macro power, the check gave %.3f mW"
             % (listed_mw, args.total_mw))
    logic_w = total_w - macro_cells_w

    # ------------------------------------------------------------ clock gates
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin_name, net in pins.items():
            loads[net].append((name, pin_name))

    clock = activity.get("clk")
    if clock is None:
        fail("no activity on the clock port clk")
    cycle_rate = clock[0] / 2.0

    def below(net, seen):
        """Flops and repeaters that a clock net reaches through repeaters."""
        flops, buffers = [], []
        for name, pin_name in loads.get(net, []):
            cell = netlist[name][0]
            if REPEATER.match(cell) and pin_name == "A":
                if name in seen:
                    continue
                seen.add(name)
                buffers.append(name)
                more_flops, more_buffers = below(netlist[name][1].get("Y", ""), seen)
                flops += more_flops
                buffers += more_buffers
            elif FLOP.match(cell) and pin_name == "CLK":
                flops.append(name)
            elif cell.startswith("fakeram") and pin_name == "clk":
                flops.append(name)
        return flops, buffers

    gates = []
    for name, (cell, pins) in sorted(netlist.items()):
        if not CLOCK_GATE.match(cell) or name.startswith("spare_"):
            continue
        enable = activity.get(name + ".ENA")
        gated = activity.get(name + ".GCLK")
        if enable is None or gated is None:
            fail("clock gate %s has no annotated enable or output" % name)
        flops, buffers = below(pins.get("GCLK", ""), set())
        flop_w = sum(rows[flop][1][3] for flop in flops if flop in rows)
        buffer_w = sum(rows[buffer][1][3] for buffer in buffers if buffer in rows)
        gates.append((name, enable[1], gated[0] / 2.0 / cycle_rate, len(flops), len(buffers), flop_w, buffer_w))

    # ------------------------------------------------------------ table
    out = []
    title = "Power by unit, %s" % args.run
    out += [title, "=" * len(title), ""]
    out.append("Written by scripts/power_by_unit.py from the power check's per-instance table and "
               "activity and the routed netlist of %s; do not edit." % args.run)
    out.append("")
    out.append("Logic power (power_mw less macro_power_mw): %.3f mW of %.3f mW; macros %.3f mW "
               "(their Liberty power plus the stated power)." % (args.total_mw - args.macro_mw, args.total_mw,
                                                              args.macro_mw))
    out.append("")
    header = ("unit", "cells", "flops", "internal mW", "switching mW", "leakage mW", "total mW", "of logic")
    lines = []
    for unit in unit_order(lanes):
        if unit not in sums or unit == "macros":
            continue
        entry = sums[unit]
        lines.append((unit, "%d" % entry[4], "%d" % entry[5], "%.3f" % (1e3 * entry[0]), "%.3f" % (1e3 * entry[1]),
                      "%.4f" % (1e3 * entry[2]), "%.3f" % (1e3 * entry[3]), "%.1f%%" % (100 * entry[3] / logic_w)))
    logic = [sum(sums[unit][index] for unit in sums if unit != "macros") for index in range(6)]
    lines.append(("logic", "%d" % logic[4], "%d" % logic[5], "%.3f" % (1e3 * logic[0]), "%.3f" % (1e3 * logic[1]),
                  "%.4f" % (1e3 * logic[2]), "%.3f" % (1e3 * logic[3]), "100.0%"))
    out += rst_table(header, lines)

    out.append("")
    out.append("Clock gates: the share of workload cycles in which the enable is high and in which "
               "the gated clock pulses, the registers and macros that each clocks, and the power of those "
               "registers and of the tree buffers between gate and registers. Sorted by that power.")
    out.append("")
    header = ("clock gate", "enable high", "pulses", "registers", "tree buffers", "registers mW", "buffers mW")
    lines = []
    for name, duty, pulses, flops, buffers, flop_w, buffer_w in sorted(gates, key=lambda g: -(g[5] + g[6])):
        lines.append((name.replace(".u_icg", ""), "%.3f" % duty, "%.3f" % pulses, "%d" % flops, "%d" % buffers,
                      "%.3f" % (1e3 * flop_w), "%.3f" % (1e3 * buffer_w)))
    out += rst_table(header, lines)

    with open(args.out, "w") as table:
        table.write("\n".join(out) + "\n")
    print("power table: %d units, %d clock gates, logic %.3f mW, written to %s"
          % (len(sums), len(gates), args.total_mw - args.macro_mw, args.out))


def rst_table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def row(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, row(header), rule] + [row(line) for line in lines] + [rule]


if __name__ == "__main__":
    main()
