#!/usr/bin/env python3
# ============================================================================
# gap_classes.py : failing endpoints of a timing table by unit and path class
# ============================================================================
"""Count the endpoints of scripts/endpoint_slacks.tcl's tables by unit and
by path class: how many miss, the worst slack and the total negative slack
of each, and a histogram of all endpoints. Every line of each table must be
read and every failing endpoint must fall into a class, or the script
fails."""

import argparse
import re
import sys

# ------------------------------------------------------------------ classes
# The first entry whose start and end match names the class. Names are
# matched with lane numbers and bit indices taken out ("lane." stands for
# a lane's instance path).
LANE = r"lane\.u_lane\."
CLASSES = [
    ("macro read", r".*u_macro/", r".*"),
    ("macro read", r".*", r"(.*u_macro/|.*u_address\.address_[ab]/)"),
    ("clock gate enables", r".*", r".*u_gate\w*\.(latch|.*)/(ENA|E|SE)$"),
    ("ports", r"^[a-z_]+(\[\])?$", r".*"),
    ("ports", r".*", r"^[a-z_]+(\[\])?$"),
    ("horizontal filter", LANE + r"u_hfilter\.", LANE + r"u_hfilter\."),
    ("vertical filter", LANE + r"(upper_row|lower_row|u_vfilter\.)", LANE + r"u_vfilter\."),
    ("transform", LANE + r"(u_vfilter\.half|output_row|u_hadamard\.)", LANE + r"(u_hadamard|u_satd)\."),
    ("vector derivation", LANE + r"(u_vector\.|step_|walk_|column)", LANE + r"u_vector\."),
    ("rate", r"(u_seq\.|" + LANE + r"u_satd\.)", r"u_rate\."),
    ("rate", r"u_rate\.", r"u_rate\."),
    ("counters", r"u_seq\.\w*(cycles|steps|jobs)_q", r"u_seq\.\w*(cycles|steps|jobs)_q"),
    ("compare and loop", r"(u_rate\.|u_compare\.|u_seq\.)", r"(u_compare\.|u_seq\.(corner|step|state))"),
    ("register block", r"u_regs\.", r"(u_regs\.|hrdata)"),
]


def plain(name):
    """A name with bit indices, lane numbers and cell suffixes taken out."""
    name = re.sub(r"g_lane\[\d+\]\.", "lane.", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name.replace("$_DFF_P_", "").replace("$_DFF_N_", "")


def unit_of(name):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(u_\w+)?", name)
    if match:
        return "lane %s %s" % (match.group(1), match.group(2) or "(lane)")
    match = re.match(r"(u_\w+)", name)
    if match:
        return match.group(1)
    return "ports"


def class_of(start, end, side="max"):
    start, end = plain(start), plain(end)
    if side == "min":
        # Hold is one class, told apart by where it ends
        if end.endswith("/SI"):
            return "hold, scan chain hop"
        if re.match(r".*u_macro/", end):
            return "hold, into a macro"
        if "/" not in end or "/" not in start:
            return "hold, port"
        return "hold, between registers"
    for name, start_rule, end_rule in CLASSES:
        if re.match(start_rule, start) and re.match(end_rule, end):
            return name
    return None


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["side", "slack_ps", "start", "end"]:
            sys.exit("FAIL  %s: not a table of endpoint_slacks.tcl (header %s)" % (path, header))
        trailer = None
        for number, line in enumerate(table, 2):
            if trailer is not None:
                sys.exit("FAIL  %s line %d follows the count line" % (path, number))
            if line.startswith("# "):
                trailer = line
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
            except (IndexError, ValueError):
                sys.exit("FAIL  %s line %d unread: %r" % (path, number, line))
    match = re.match(r"# (\d+) endpoints within (\S+) ps$", trailer or "")
    if not match:
        sys.exit("FAIL  %s has no count line: cut or not written by endpoint_slacks.tcl" % path)
    if int(match.group(1)) != len(rows):
        sys.exit("FAIL  %s counts %s endpoints, %d read" % (path, match.group(1), len(rows)))
    return rows, float(match.group(2))


def table(title, keys, rows):
    """Rows are (key, slack); each key's endpoints, misses, worst and TNS."""
    width = max(len(title), *(len(key) for key in keys))
    rule = "=" * width + "  =========  ======  =========  ==========="
    lines = [rule, title.ljust(width) + "  Endpoints  Missed  Worst ps   TNS ps", rule]
    for key in keys:
        slacks = [slack for k, slack in rows if k == key]
        missed = [slack for slack in slacks if slack < 0]
        lines.append("%s  %9d  %6d  %+9.1f  %+11.1f" % (key.ljust(width), len(slacks), len(missed), min(slacks),
                                                      sum(missed)))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="NAME=TABLE, one for each mode and corner")
    parser.add_argument("--bin", type=float, default=5.0, help="histogram bin in ps")
    args = parser.parse_args()

    out = []
    for item in args.tables:
        name, _, path = item.partition("=")
        rows, limit = read(path)
        out.append(name)
        out.append("-" * len(name))
        out.append("")
        if not rows:
            out.append("No endpoint within %.0f ps of failing." % limit)
            out.append("")
            continue
        failing = [(s, a, b) for side, s, a, b in rows if s < 0]
        out.append("%d endpoints within %.0f ps, %d miss, worst %+.1f ps, total %+.1f ps."
                   % (len(rows), limit, len(failing), min(s for _, s, _, _ in rows), sum(s for s, _, _ in failing)))
        out.append("")
        classed = []
        for side, slack, start, end in rows:
            kind = class_of(start, end, side)
            if kind is None:
                sys.exit("FAIL  %s: no class for %s to %s (%+.1f ps)" % (name, start, end, slack))
            classed.append((kind, slack))
        kinds = sorted(set(k for k, _ in classed), key=lambda k: min(s for c, s in classed if c == k))
        out.extend(table("Path class", kinds, classed))
        out.append("")
        if failing:
            units = [(unit_of(end), slack) for slack, start, end in failing]
            keys = sorted(set(k for k, _ in units), key=lambda k: min(s for c, s in units if c == k))
            out.extend(table("Unit of a missed endpoint", keys, units))
            out.append("")
        low = min(s for _, s, _, _ in rows)
        edge = args.bin * (low // args.bin)
        out.append("::")
        out.append("")
        while edge < max(s for _, s, _, _ in rows):
            count = sum(1 for _, s, _, _ in rows if edge <= s < edge + args.bin)
            out.append("   %+6.1f to %+6.1f ps  %5d  %s" % (edge, edge + args.bin, count, "#" * min(60, (count + 9) // 10)))
            edge += args.bin
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
