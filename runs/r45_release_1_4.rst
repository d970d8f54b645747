..
   ==========================================================================
   r45_release_1_4.rst : R42 to R50, the attempts and whole runs of release 1.4
   ==========================================================================

========================================================
R42 to R50: release 1.4, attempts and runs of both parts
========================================================

1. Attempts (R42 to R44)
========================

Each attempt was laid out from synthesis to GDS (about 3 minutes on four
threads) and judged by sign-off's power check alone (``signoff run
signoff/ame.toml --only power -j 4 --out ...``, about 6 minutes) on its
routed layout, with the timing of the flow's own reports. Their power
tables are ``runs/r42_power_units.rst`` and ``runs/r44_power_units.rst``.

R42, attempt 1 (trial of the RTL of de0eee6 without the rate window, in
``build/p14a``): the lanes' pipelines gated on the pipeline run
(``active`` or any pulse), the column store as rings of five and nine
slots behind their own gates, the pulses shifting only while one is set.
Setup +18.1 ps and hold +5.5 ps in the flow, 78,504 cells, SLVT 34.6%.
``power_mw=100.12``, logic 26.81 mW: 9.98% under the baseline, 0.01 mW
short of the bound. The gates of the pipelines were open in 84.7% of the
cycles; the filter's flops fell from 1.27 to 0.59 mW a lane and its logic
rose from 0.73 to 0.96 mW a lane, since the read multiplexers of the
rings lengthened the path into the vertical filter and the repair put
SLVT on it (65% of that filter's cells, against 31% before). Repair
buffers rose from 1.69 to 2.35 mW and clock buffers fell from 6.04 to
4.81 mW.

R43, attempt 2 (``build/p14b``): attempt 1 with a clock tree of LVT
buffers (``ame(clock_buffers)``) and ``repair_timing -recover_power
100`` after setup repair on the global routes. The tree met skew 21.5 ps
with 16 ps more insertion at SS, and SLVT was 32.5% after the tree. The
power recovery took its changes back ("it saved no area, or it cost
slack", WNS 13.4 ps) and changed nothing. The stage then stopped at its
own check: one gcell edge at capacity (21 of 21) after hold repair, in
lane 2's horizontal filter. Not routed; the recovery was dropped from
the flow.

R44, attempt 3 (the layout of commit ff4e054 in ``build/ame``): attempt
1 with the LVT tree and the rate window of 32 cycles after each step
start. Routed clean; setup +10.9 ps and hold +8.5 ps in the flow, SLVT
31.0%, 77,931 cells. ``power_mw=99.151``, logic **25.83 mW**, 13.27%
under the baseline. The rate pipeline fell from 0.65 to 0.16 mW, the
clock buffers to 4.52 mW, the lanes' filters from 13.2 to 11.0 mW. Its
layout is release 1.4's: R45 rebuilt it on a clean checkout to the same
DEF (SHA-256 963a4f6c).

2. Whole run of release 1.4 (R45)
=================================

A clean clone of 7c32188 ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS="--record --seed 51"``. The sign-off command passed 29
groups and errored on ``faults``: the disk had filled (27 copies of the
project for the planted faults beside another run and old build folders),
and no fault could be copied. The hand-off timing check also read the
report from the configuration's default folder, not the run's. Commit
b1e6a65 made it read ``SIGNOFF_OUT``; the old folders were removed, the
clone was advanced to b1e6a65 (no stage's inputs changed, so no stage
ran again) and ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record
--seed 51" SIGNOFF_OUT=build/signoff/r45``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 276 s
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 2.2409 % (at most 3), 15.7 mV at clkbuf_leaf_104_clk (97.578, 176.31)
           pass drop/VSS: 2.238 % (at most 3), 15.7 mV at clkbuf_leaf_104_clk (97.578, 176.04)
   PASS  drc          3 of 3 items passed, 2267 s
   PASS  mutants      2 of 2 items passed, 2342 s
           all: 29 of 30 caught; control: 19 of 20 caught (1 others proved equivalent)
   PASS  goals        3 of 3 items passed, 0 s
           pass logic_power_mw: 25.827 (at most 26.8)
   PASS  faults       27 of 27 items passed, 70 s
   figures: bench_step_cycles=166 bench_lanes=4 synth_cells=64418 die_area_um2=49087
            core_area_um2=47152 cell_area_um2=11635 wire_length_um=5.3865e+05 power_mw=99.151
            period_ns=0.842 setup_slack_ns=0.017528 hold_slack_ns=0.005393 timed_endpoints=61227
            exceptions=15 excepted_endpoints=604 max_delays_ns=0.842
            step_cycles_at_four_lanes=166 logic_power_mw=25.827
   SIGNOFF PASS ame: 30 passed; not applicable: lock, antenna, levels, record

The own checks: clock skew clk 27.9 ps at SS, 19.6 at TT and 16.0 at FF,
hclk 5.6, 6.0 and 5.8 ps; floorplan check 32 of 32, starting
utilization 55.88% of the given outline, placed 62.07% of the L; SLVT
31.0% of 77,931 cells; 784 spares and 49 tie cells in 49 clusters, farthest
register 35.0 um; four-state reset on RTL and the routed netlist, the loop (9 cycles), the gating bench (both runs), scan shift through the 16 chains, the equivalence proof (``EQUIVALENT (exit 0)``), the skew check's planted fault, the hand-off checks and their planted faults, ``slot-lef`` (the abstract equals release 1.2's) and the register test (passes on release 1.4's routed netlist, fails on release 1.1's) all passed, and ``make`` returned 0 after 65.5 minutes on eight cores, with the grade's run beside it.

Mutants of draw 51: survivor 4 (all) is the sum gate of lane 1's SATD
with its stall term stuck at 1. The sum loads only on pulses, and no
pulse is set in a stall under the one-job rule, so the gate cannot open
in a stall: argued equivalent. Survivor 110 (control) holds bit 1 of the
source store's column count at 0 in the test for the last read of a
step. That changes when the store's read schedule ends, not the words it
gives; no rule of the gating bench states that end, and none was added
in this release.

3. Whole run of the grade (R46)
===============================

A clean clone of b1e6a65 ran ``make GRADE=1250 signoff SIGNOFF_JOBS=4
SIGNOFF_ARGS="--record --seed 53"``, which made it in a checkout of
997ada4. It built release 1.2 and the grade from synthesis, equal to
R36's figures:

.. code-block:: text

   figures: bench_step_cycles=166 bench_lanes=4 synth_cells=60370 die_area_um2=49087
            core_area_um2=47152 cell_area_um2=10801 wire_length_um=4.8371e+05 power_mw=105.78
            period_ns=0.8 setup_slack_ns=0.020381 hold_slack_ns=0.007383 timed_endpoints=60749
            exceptions=15 excepted_endpoints=604 max_delays_ns=0.8 step_cycles_at_four_lanes=166
   SIGNOFF PASS ame_1250: 30 passed; not applicable: lock, antenna, levels, record

Drop VDD 2.52%, VSS 2.39%. Mutants of draw 53: 29 of 30 and 18 of 20.
Survivors: bit 125 of the reference port word inverted (bits 120 to 127
are never read), bit 8 of the source store's write pointer stuck in the
source macro's enable (the source macro rule of 31fd4fb, which the
grade's checkout predates, holds that enable), and the last-step flag of
the source store taken at every step start. Every own check passed, ``slot-lef`` among them, and ``make`` returned 0 after 87 minutes on four cores beside the part's runs.

4. Release bars (R48, R49)
==========================

R48: on the clone of R45 (commit b1e6a65, its build unchanged), ``signoff
run signoff/ame.toml --release --seed 56 -j 8 --out build/signoff/r48``
passed in 37 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2090 s
   PASS  mutants      2 of 2 items passed, 2147 s
           all: 26 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 16 of 20 caught
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       27 of 27 items passed, 63 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ame: 31 passed; not applicable: lock, antenna, levels

Its figures equal R45's. The release bars count the design's bench
alone, and draw 56 kept more survivors than draw 51, each at or above
the bars (85% and 70%): the steps count's bit 30 stuck at 0 (no job
takes 2^30 steps); the source macro's enable held high in reset (the
source macro rule holds it out of reset only); a bit of lane 2's read
hold copy stuck at 1 (the read hold rule reads only bits that the macro
model gives known); the source store's issue with ``active_q`` stuck at
1; the source store's stall flag stuck at 0; a rate bit of stage 5
inverted in the condition of its load; the result queue's tail loaded
on every cycle; and lane 2's first-flag gate without the stall. None was
analysed further in this release; they are listed as open.

R49: in the grade's checkout of 997ada4 under the clone of R46,
``signoff run signoff/ame_1250.toml --release -j 4 --out
build/signoff/r49`` passed in 59 minutes on four cores, beside R48:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3448 s
   PASS  mutants      2 of 2 items passed, 3474 s
           all: 28 of 30 caught (1 set aside); control: 20 of 20 caught (2 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame_1250: 31 passed; not applicable: lock, antenna, levels

Its figures equal R46's and R36's. The default draw's two survivors are
the rate gate's enable held high and the winning cost's gate without the
stall, which the gating bench's job rule and the one-job rule answer as
in release 1.3 (R35 record).

5. DRC windows (R47, R50)
=========================

Draws of release 1.4, each clean (0 markers outside the stock rules):
51 in R45, 52, 54, 55 and 57 in R47 (``signoff run signoff/ame.toml
--only drc --seed N -j 4 --out build/signoff/drcN`` in the work tree on
the same layout, its DEF equal to R45's, SHA-256 963a4f6c), and 56 in
R48. ``make drc-union`` over the six (R50, ``runs/r50_drc_windows.txt``):

.. code-block:: text

   run          windows judged  stock  new union   share
   d51              107      0  44010  106   106   23.9%
   d52              107      0  44548   58   164   36.9%
   d54              107      0  44916   33   197   44.4%
   d55              107      0  45582   25   222   50.0%
   d57              107      0  46138   18   240   54.1%
   d56              107      0  47158   11   251   56.5%
   undrawn layout windows: 193 of 444

251 of the 444 windows that hold layout, under release 1.2's 308: the
release misses its bar on DRC coverage. The draws favour windows with
many signal wires, so each added fewer new windows (106, then 58, 33,
25, 18 and 11); the 193 windows never drawn are listed in the file and
are unchecked on release 1.4.
