#!/usr/bin/env python3
# ============================================================================
# scan_chain_args.py : scan chain lengths and inversions as plusargs
# ============================================================================

import sys

CHAINS = 16

if len(sys.argv) != 2:
    sys.exit("usage: scan_chain_args.py SCAN_CHAINS_FILE")

# Each line after the heading gives chain, clock, flops, first and last flop
lengths = {}
with open(sys.argv[1]) as handle:
    lines = handle.read().splitlines()
for line in lines[1:]:
    fields = line.split()
    if not fields:
        continue
    if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
        sys.exit(f"ERROR: unreadable chain line: {line}")
    lengths[int(fields[0])] = int(fields[2])

if sorted(lengths) != list(range(CHAINS)):
    sys.exit(f"ERROR: chains {sorted(lengths)} listed, {CHAINS} expected")

# Every scan flop drives the chain from QN, so a chain of odd length
# inverts. The buffers that the flow adds do not.
arguments = []
for chain in range(CHAINS):
    arguments.append(f"+length{chain}={lengths[chain]}")
    arguments.append(f"+invert{chain}={lengths[chain] % 2}")
print(" ".join(arguments))
