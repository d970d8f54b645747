..
   ==========================================================================
   r65_release_1_6.rst : R65 to R67, the runs of release 1.6
   ==========================================================================

=====================================
R65 to R67: the runs of release 1.6
=====================================

Release 1.6's sources are commit 5d7c7d4. The whole run was made on a
clean clone of it with nothing built beforehand: ``make signoff`` built
release 1.2 for the ``[frozen]`` table and the part from synthesis, ran
the sign-off command with ``--record`` and a new draw, and then the
project's own checks. DRC draws of the same layout ran beside it in a
second clone, on three threads each.

1. Whole run of the part (R65)
==============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 120"
SIGNOFF_OUT=build/signoff/r65`` rebuilt attempt 2's layout of R64 byte
for byte (final DEF SHA-256 d9c43d9d) and ended open on the area goal
alone:

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail cell_area_um2: 11042 (at most 10470)
   figures: bench_step_cycles=166 bench_lanes=4 synth_cells=60230 die_area_um2=49087
            core_area_um2=47152 cell_area_um2=11042 wire_length_um=5.2245e+05 power_mw=98.365
            period_ns=0.842 setup_slack_ns=0.009041 hold_slack_ns=0.006955 timed_endpoints=61227
            exceptions=15 excepted_endpoints=604 max_delays_ns=0.842 step_cycles_at_four_lanes=166
            logic_power_mw=25.054
   SIGNOFF OPEN ame (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, record

The goal stands in ``signoff/pending`` (R64 gives the cause). Every
other group passed: the bench on the RTL and on both netlists, coverage
(99.6% of lines, 98.2% of branches), the equivalence of the final
netlist with the synthesized one and with the RTL, crossings,
``[frozen]`` ports, pins, pin order and outline against release 1.2's
DEF, timing in both modes at SS, TT and FF (setup +9.0 ps, hold +7.0 ps),
slew, capacitance and fanout, the grid and its drop (2.32% on VDD,
2.22% on VSS), power (98.36 mW on the workload, 25.05 mW of it logic,
against release 1.4's 25.83 mW), DRC on draw 120, LVS, routing and the
planted faults (38 of 38). The lock group was not applicable in the clone, which has no locked
files beside it to compare; CI compares them.

Mutants of draw 120: 27 of 30 and 19 of 20 (90% and 95%), 86.7% and
90.0% by the design's testbench alone. Its survivors are the rate
pipeline's length constant with bit 0 inverted, lane 3's candidate sign
stuck in the vector derivation, lane 2's column store slot gate without
its stall term, and the source store's hold gate without its first
stall term. They were answered after the release (R68, commit 1bfa7e9):
the first is stopped by a new rule of the gating bench and planted, the
other three are argued equivalent.

The project's own checks all passed: four-state reset on the RTL and the
routed netlist, the loop (9 cycles), the gating bench, scan shift
through the 16 chains, the equivalence proof of the routed netlist (20
s), clock skew (clk 31.7, 23.9 and 20.8 ps at SS, TT and FF; hclk 2.2,
2.8 and 4.0 ps) with its planted fault, the floorplan check (32 passed),
the spares (736 in 46 clusters, farthest register 36.36 um), SLVT 30.7%
of 71,442 cells, the hand-off checks and their planted faults, the power
and area tables with their planted faults, the abstract against release
1.2's, and the register test on release 1.6's and release 1.1's routed
netlists. No own check failed. The power table of the run is
``runs/r65_power_units.rst``, written by ``make power-table``.

2. Release bars (R66)
=====================

``signoff run signoff/ame.toml --release -j 8 --out build/signoff/r66``
ran on the same clone and build after R65 and failed on the area goal
alone, since the release bars allow no open item:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail cell_area_um2: 11042 (at most 10470) [open: 11,042.1 um2 against at most 10,470 ...]
   PASS  mutants      2 of 2 items passed, 1876 s
   PASS  faults       38 of 38 items passed, 76 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ame (not signed off): 30 passed; failed: goals; not applicable: lock, antenna, levels

Every other group passed, and the figures equal R65's (record 19 of
19). The default draw of mutants gave 28 of 30 and 18 of 20, the same
survivors as R60's default draw (the cost gate and the rate window's
reset value, argued equivalent in R62; the scaled rate written at every
digit, the ``tool:`` row of ``signoff/pending``; lane 3's pulse gate,
stopped by the gating bench's cell rule). Release 1.6 is therefore not
signed off: the area goal stands open.

3. DRC draws (R67)
==================

Nineteen draws of the release layout ran in a second clone with
``signoff run signoff/ame.toml --only drc --seed N -j 3``: draw 120 of
R65, the default draw of R66, and draws 121 to 130, 133 to 136, 139 and
140. Each judged 107 windows and found no marker outside the 14 rules
that stock blocks break too. Their union (``make drc-union``) covers 327
of the 444 windows that hold layout, 73.6%, over the 70% asked for:

.. code-block:: text

   run          windows judged  stock  new union   share
   d120             107      0  46642  106   106   23.9%
   default          107      0  48248   49   155   34.9%
   d134             107      0  46033    9   311   70.0%
   d140             107      0  44317    4   327   73.6%

The 117 windows never drawn are listed in ``runs/r67_drc_windows.txt``.
Draws 131, 132, 137 and 138 were stopped unfinished, to leave the
machine idle for CI, and are not counted.
