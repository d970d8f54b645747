#!/usr/bin/env python3
# ============================================================================
# handoff_port_compare.py : timing view against the routed block, by port
# ============================================================================

import argparse
import sys

# Where a larger figure is the safer one for the level above
SAFE_HIGHER = {"setup": True, "hold": True, "late": True, "early": False}


def read_table(path):
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"FAIL  unreadable line in {path}: {line}")
        rows[tuple(fields[:4])] = float(fields[4])
    if not rows:
        sys.exit(f"FAIL  {path} holds no port timing")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--table", required=True, help="table of every difference")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps either way")
    parser.add_argument("--pessimism", type=float, default=10.0, help="ps on the safe side")
    parser.add_argument("--asynchronous", default="", help="ports that have no arc by design")
    arguments = parser.parse_args()

    flat = read_table(arguments.flat)
    view = read_table(arguments.view)
    asynchronous = set(arguments.asynchronous.replace(",", " ").split())

    # ------------------------------------------------------------------ rows
    rows = []
    failures = 0
    for key in sorted(set(flat) | set(view)):
        port, clock, check, edge = key
        if key not in view:
            if port in asynchronous:
                note = "asynchronous, no arc by design"
            else:
                note = "FAIL missing in the view"
                failures += 1
            rows.append((key, flat[key], None, None, note))
            continue
        if key not in flat:
            rows.append((key, None, view[key], None, "FAIL not in the block"))
            failures += 1
            continue
        difference = view[key] - flat[key]
        safe = difference >= 0 if SAFE_HIGHER.get(check, True) else difference <= 0
        if abs(difference) <= arguments.tolerance:
            note = ""
        elif safe and abs(difference) <= arguments.pessimism:
            note = "view pessimistic"
        else:
            note = "FAIL view optimistic" if not safe else "FAIL view too pessimistic"
            failures += 1
        rows.append((key, flat[key], view[key], difference, note))

    def figure(value):
        return "--" if value is None else f"{value:.2f}"

    with open(arguments.table, "w") as handle:
        handle.write(f"Timing view against the routed block at the {arguments.corner} corner, ps\n")
        handle.write(f"{'port':<16} {'clock':<5} {'check':<6} {'edge':<5} {'block':>9} {'view':>9} {'view-block':>10}  note\n")
        for (port, clock, check, edge), block, model, difference, note in rows:
            handle.write(f"{port:<16} {clock:<5} {check:<6} {edge:<5} {figure(block):>9} {figure(model):>9} "
                         f"{figure(difference):>10}  {note}\n".rstrip() + "\n")

    # ------------------------------------------------------------------ summary
    print(f"Timing view against the routed block at the {arguments.corner} corner, ps")
    print(f"{'check':<6} {'items':>6} {'largest |view-block|':>21}")
    for check in ("setup", "hold", "late", "early", "tree"):
        differences = [abs(row[3]) for row in rows if row[0][2] == check and row[3] is not None]
        if differences:
            print(f"{check:<6} {len(differences):>6} {max(differences):>21.2f}")
    for key, block, model, difference, note in rows:
        if note:
            print(f"  {' '.join(key):<32} block {figure(block):>8}  view {figure(model):>8}  {note}")
    if failures:
        print(f"FAIL  {failures} of {len(rows)} port items differ ({arguments.table})")
        sys.exit(1)
    print(f"PASS  {len(rows)} port items within {arguments.tolerance:g} ps or on the safe side "
          f"within {arguments.pessimism:g} ps ({arguments.table})")


if __name__ == "__main__":
    main()
