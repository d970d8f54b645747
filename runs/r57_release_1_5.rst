..
   ==========================================================================
   r57_release_1_5.rst : R57 to R61, the runs of release 1.5
   ==========================================================================

=====================================
R57 to R61: the runs of release 1.5
=====================================

Release 1.5's sources are commit c9154f5. Each whole run was made on a
clean clone of it with ``make signoff``, which builds the layout from
synthesis, runs the sign-off command with ``--record`` and a new draw, and
then the project's own checks. The derivative and the part ran side by
side on eight threads each, beside DRC draws and CI.

1. Whole run of the derivative (R57)
====================================

``make signoff LEVEL=ame_2lane SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed
115" SIGNOFF_OUT=build/signoff/r57`` built the derivative from synthesis
(its DEF byte-equal to R53's, SHA-256 94adc254) and passed:

.. code-block:: text

   figures: bench_step_cycles=310 bench_lanes=2 synth_cells=36173 die_area_um2=28219
            core_area_um2=26757 cell_area_um2=6584.6 wire_length_um=2.7272e+05 power_mw=54.875
            period_ns=0.842 setup_slack_ns=0.024093 hold_slack_ns=0.00807 timed_endpoints=36266
            exceptions=15 excepted_endpoints=604 max_delays_ns=0.842 step_cycles_at_four_lanes=155
   SIGNOFF PASS ame_2lane: 29 passed; not applicable: lock, frozen, antenna, levels, record

The record check had nothing to compare, since this run wrote the
derivative's first rows of ``runs/signoff.csv``. The design testbench's
workload prints ``FIGURE lanes 2`` and ``FIGURE step_cycles 310`` on the
RTL and on the synthesized and final netlists (sign-off's ``bench`` and
``gatesim``). The drop is 2.26% on VDD and 2.35% on VSS. Mutants of draw
115: 29 of 30 by the design's testbench alone, and 15 of 20 in control.
Its survivors are lane 0's macro B enabled in a stall (the mutation that
the planted fault ``macro_b_in_stall`` makes, stopped by the gating
bench's window macro rule), lane 0's ``read_valid`` stuck at 1 (which the
same rule states for a macro enabled with no read or write; not run as a
planted fault) and the result queue's push taken without the hub's stall
copy, which the one-job rule should make equivalent (a push comes only
from the job's own result, after its walk); this argument is not proved.

The project's own checks all passed: four-state reset on the RTL and the
routed netlist, the loop (9 cycles), the gating bench at two lanes, scan
shift through the 16 chains, the equivalence proof of the routed netlist
(``EQUIVALENT (exit 0)``), clock skew (clk 22.3, 14.8 and 14.2 ps at SS,
TT and FF; hclk 2.9, 4.1 and 5.0 ps) with its planted fault, the
floorplan check (38 passed; lane shares 55.4% and 34.4%, printed only),
the spares (448 in 28 clusters, farthest register 31.79 um), SLVT 29.2%
of 43,919 cells, the hand-off checks and their planted faults, the power
table (25 units, 117 clock gates, logic 15.046 mW) and its planted
fault, and the register test on the routed netlist. ``make`` returned 0.

2. Whole run of the part (R58)
==============================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 71"
SIGNOFF_OUT=build/signoff/r58`` built release 1.2 for ``[frozen]`` and
the part from synthesis; the part's figures equal R45's:

.. code-block:: text

   figures: bench_step_cycles=166 bench_lanes=4 synth_cells=64418 die_area_um2=49087
            core_area_um2=47152 cell_area_um2=11635 wire_length_um=5.3865e+05 power_mw=99.151
            period_ns=0.842 setup_slack_ns=0.017528 hold_slack_ns=0.005393 timed_endpoints=61227
            exceptions=15 excepted_endpoints=604 max_delays_ns=0.842 step_cycles_at_four_lanes=166
            logic_power_mw=25.827
   SIGNOFF PASS ame: 30 passed; not applicable: lock, antenna, levels, record

Drop 2.24% on both rails, clock skew clk 27.9, 19.6 and 16.0 ps and hclk
5.6, 6.0 and 5.8 ps, SLVT 31.0% of 77,931 cells, farthest register 35.03
um from a spare cluster, loop 9 cycles. Mutants of draw 71: 26 of 30 and
18 of 20 by the design's testbench alone. Its survivors (the source
store's hold gate without its first-stall term, the register port's
request synchronizer held in reset by a stuck compute reset, bit 0 of
lane 1's vector position stuck at 1 in the move test, and the source
store's end-of-step phase test stuck at 0) were not analysed in this
release.

Every own check passed: four-state reset on the RTL and the routed
netlist, the loop, the gating bench at four lanes, scan shift, the
equivalence proof (``EQUIVALENT (exit 0)``), clock skew with its planted
fault, the floorplan check (32 passed), the spares, the SLVT share, the
hand-off checks and their planted faults, ``slot-lef`` (the abstract
equals release 1.2's), the register test (passes on the routed netlist,
fails on release 1.1's) and the power table (35 units, 200 clock gates,
logic 25.827 mW). ``make`` returned 0.

3. Release bars (R59, R60)
==========================

Each layout then ran the release bars in its clone with an ``--out`` of
its own. R59, ``signoff run signoff/ame_2lane.toml --release -j 6 --out
build/signoff/r59``, and R60, ``signoff run signoff/ame.toml --release
-j 6 --out build/signoff/r60``, both passed:

.. code-block:: text

   R59  PASS  drc          3 of 3 items passed, 1644 s
        PASS  mutants      all: 28 of 30 caught; control: 17 of 20 caught (1 other proved equivalent)
        PASS  faults       37 of 37 items passed, 192 s
        PASS  record       18 of 18 items passed, 0 s
        SIGNOFF PASS ame_2lane: 30 passed; not applicable: lock, frozen, antenna, levels
   R60  PASS  drc          3 of 3 items passed, 2890 s
        PASS  mutants      all: 28 of 30 caught (1 set aside); control: 18 of 20 caught (2 others proved equivalent)
        PASS  faults       34 of 34 items passed, 107 s
        PASS  record       19 of 19 items passed, 0 s
        SIGNOFF PASS ame: 31 passed; not applicable: lock, antenna, levels

The default draw keeps, in both layouts, the winning cost's gate without
the stall and a bit of the rate window's reset value inverted, which the
gating bench's job rule and the one-job rule answer as in release 1.3
(R35 record); the rate's digit test stuck at 1; and a lane's pulse gate
enable stuck at 1 (R60, lane 3) or its subblock start term stuck at 1 (R59,
lane 0), which the pulse rule of the gating bench states. Neither the
digit test nor the pulse gates were run as planted faults here.

4. DRC windows of the derivative (R61)
======================================

Draws 101 to 114 and 116 to 119 of the derivative's layout, each
``signoff run signoff/ame_2lane.toml --only drc --seed N -j 4 --out
build/signoff/drcN`` on a clone of the release commit with the
derivative's built layout (its DEF equal to R57's), and draw 115 of R57,
were each clean. ``make drc-union LEVEL=ame_2lane`` over the nineteen
(``runs/r61_drc_windows.txt``):

.. code-block:: text

   grid: 21 x 14 windows of 9.797 x 9.797 um, cut with a 0.6 um margin; 246 of 294 hold layout
   run          windows judged  stock  new union   share
   d101              59      0  25850   59    59   24.0%
   d102              59      0  25741   33    92   37.4%
   d114              59      0  25598    4   167   67.9%
   d119              59      0  26181    1   174   70.7%
   undrawn layout windows: 72 of 246

174 of the 246 windows that hold layout, 70.7%, over the bar of 70%.
As for the part, the draws favour windows with many signal wires, so
each added fewer (59 at first, one or two at the end). The 72 windows
never drawn
are unchecked and listed in the file. R59's draw was not added to the
union.
