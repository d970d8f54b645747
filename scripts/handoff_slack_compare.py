#!/usr/bin/env python3
# ============================================================================
# handoff_slack_compare.py : hand-off netlist slack against sign-off's
# ============================================================================

import argparse
import hashlib
import json
import re
import sys

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="TIMING lines of the hand-off sessions")
    parser.add_argument("report", help="sign-off report.json of the same layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--def-key", required=True, help="the DEF's name among the report's inputs")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps either way")
    arguments = parser.parse_args()

    # ------------------------------------------------------------------ inputs
    try:
        with open(arguments.timing) as handle:
            lines = handle.read().splitlines()
        with open(arguments.report) as handle:
            report = json.load(handle)
        with open(arguments.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  cannot read the inputs: {error}")
    if report.get("inputs", {}).get(arguments.def_key) != digest:
        sys.exit(f"FAIL  {arguments.report} was made from another {arguments.def_key}")
    figures = report.get("figures", {})

    sessions = []
    for line in lines:
        match = re.match(r"TIMING (\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s+unannotated\s+(\d+)$", line.strip())
        if match:
            corner, mode, setup, hold, bare = match.groups()
            sessions.append((corner, mode, float(setup), float(hold), int(bare)))
    if not sessions:
        sys.exit(f"FAIL  {arguments.timing} holds no timing")

    # ------------------------------------------------------------------ table
    failures = []
    print("Hand-off netlist, SPEF and SDC against sign-off, worst slack in ps")
    print(f"{'corner':<8} {'mode':<6} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}  unannotated")
    for corner, mode, setup, hold, bare in sessions:
        tag = CORNER_TAGS.get(corner, corner)
        reference = {}
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{tag}_ns"
            if key not in figures:
                failures.append(f"sign-off has no {key}")
                reference[side] = None
            else:
                reference[side] = figures[key] * 1000.0
        print(f"{corner:<8} {mode:<6} {setup:>8.2f} {reference['setup'] or 0:>9.2f} {hold:>8.2f} "
              f"{reference['hold'] or 0:>9.2f}  {bare}")
        for side, value in (("setup", setup), ("hold", hold)):
            if value < 0:
                failures.append(f"{side} at {corner} in {mode} fails by {-value:.2f} ps")
            if reference[side] is not None and abs(value - reference[side]) > arguments.tolerance:
                failures.append(f"{side} at {corner} in {mode} is {value - reference[side]:+.2f} ps from sign-off")
        if bare:
            failures.append(f"{bare} loaded nets without parasitics at {corner} in {mode}")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)
    print(f"PASS  {len(sessions)} sessions met, each within {arguments.tolerance:g} ps of sign-off")


if __name__ == "__main__":
    main()
