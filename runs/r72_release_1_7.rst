..
   ==========================================================================
   r72_release_1_7.rst : R71 to R74, sign-off of release 1.7
   ==========================================================================

=====================================
R71 to R74: sign-off of release 1.7
=====================================

1. Summary
==========

Release 1.7's part was signed off on a clean clone of commit c1f8492
(sources 37498b2 and a text-only commit of the specification), with
nothing built beforehand: the whole run R72 ended SIGNOFF PASS with every
own check of ``make signoff`` passing, and the release bars of R73 ended
SIGNOFF PASS. A first whole run, R71 on commit 5cce472, had failed on
the project's own floorplan check, which led to the last change of the
flow. DRC draws of the release layout and their union are R74.

2. R71: the first whole run
===========================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 171"
SIGNOFF_OUT=build/signoff/r71`` on a clean clone of 5cce472 ended as
follows.

.. code-block:: text

   ERROR faults       49 of 50 items passed, 52 s
           error floorplan_signal_layers: the command fails without the fault
   SIGNOFF FAIL ame (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
   FAIL  control hub strip                  4575 cells, 71.8% in the strip, middle at x 31.3
   signoff: check-floorplan failed

Every other check passed: setup +8.2 ps, hold +9.6 ps, 9,567.6 um2, 96.48
mW, drop 1.91% and 2.21%. The floorplan check holds at least two thirds
of the control hub's cells, and their middle, in the strip west of lane
0's column. The smaller box had moved the lanes 2.16 um west and
narrowed the strip to 29.1 um, and the hub's middle came to x 31.4, 0.1
um east of the strip's edge at 31.26. The planted fault
``floorplan_signal_layers`` of sign-off's fault check runs that check,
so it failed too. By unit, seq and regs lay in the strip, while the
compare unit (66%), the rate unit (68%) and the result queue (40%, near
its pins on the south edge) reached into the lanes' channel.

Three fixes were tried at placement and global route in a work tree:

=====================================  ===============  ================  ===========================
Trial                                  Hub in strip,    Setup at global   Outcome
                                       middle           route
=====================================  ===============  ================  ===========================
Hub units held to the strip by a       100%, 18.3 um    --                12 gcell edges over
region, the result queue included                                         capacity on the south edge
                                                                          under lane 0's column
Region without the result queue        81.1%, 26.3 um   --                90 edges over capacity at
                                                                          lane 0's column gap and
                                                                          south edge
Lanes 0 and 1 share 46 um (23 a lane)  72.0%, 31.6 um   +10.2 ps          no overflow; kept
and the scan enable's port net left    (strip to 34.3)
to the repair stage
=====================================  ===============  ================  ===========================

A region that holds the hub to the strip forces its wires to the lanes
through the 4.56 um gap between lane 0's macros and along the south
edge, which overflowed. The lanes' logic is 13% smaller than release
1.6's, so their shared channel gives 2.16 um to the strip instead, which
restores the slot's strip width. In that trial the timing-driven
placement had rebuffered the scan enable's port net into five loads,
against the check's four; the port net is now left untouched during
global placement and gets its one port buffer in the repair stage, as
the flow intends (commit ecb209a).

3. R72: the whole run
=====================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 171"
SIGNOFF_OUT=build/signoff/r72`` on a clean clone of c1f8492 rebuilt
release 1.2 and the part from scratch; the final DEF (SHA-256 3c301d61)
equals the one that the DRC draws of R74 read. It took 72 minutes with
DRC draws beside it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 336 s
   PASS  power        4 of 4 items passed, 1596 s
   PASS  ir           2 of 2 items passed, 1907 s
   PASS  mutants      2 of 2 items passed, 2412 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       52 of 52 items passed, 92 s
   figures: ... cell_area_um2=9573.1 ... power_mw=96.743 period_ns=0.842 setup_slack_ns=0.015915 hold_slack_ns=0.010077 ... logic_power_mw=23.424
   SIGNOFF PASS ame: 31 passed; not applicable: antenna, levels, record

The figures of the run are given in the following table with release
1.6's beside them.

==================================  ==================  ==================
Figure                              R65 (release 1.6)   R72 (release 1.7)
==================================  ==================  ==================
Standard-cell area, um2             11,042.1            9,573.1
Synthesized cells                   60,230              52,736
Outline, um                         271.35 x 180.90     267.30 x 178.20
Setup, hold (worst of both modes)   +9.0, +7.0 ps       +15.9, +10.1 ps
Power, of which logic               98.37, 25.05 mW     96.74, 23.42 mW
Static drop VDD, VSS                2.32%, 2.22%        2.18%, 2.17%
Clock skew clk, SS and FF           31.7, 20.8 ps       32.5, 26.1 ps
Clock skew hclk, SS and FF          2.2, 4.0 ps         5.1, 4.8 ps
SLVT share                          30.7%               31.5%
Spares, clusters, farthest          736, 46, 36.4 um    624, 39, 28.4 um
Mutants, draw, all and control      120: 27/30, 19/20   171: 30/30, 20/20
Step, loop                          166, 9              166, 9
==================================  ==================  ==================

The design's own bench alone caught 90.0% of both mutant sets of draw
171 (the release bars ask 85% and 70%); the gating bench's jobs of R75
catch the other two. Every own check of ``make signoff`` passed, the
area table's total among them, equal to sign-off's cell area, and the
power table by unit (``runs/r72_power_units.rst``: the window read fell
from 0.67 to 0.60 mW a lane, the rate unit from 0.15 to 0.06 mW and the
reference load from 0.16 to 0.07 mW). The workload has no stalled cycle,
so the macros' power stayed 73.3 mW.

4. R73: the release bars
========================

``signoff run signoff/ame.toml --release -j 8 --out build/signoff/r73``
in the same clone, after R72, took 33 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1873 s
           note: survivor 1 (all): rtl/ame_compare.sv:140: '~stall' stuck at 1, in the logic of u_compare.u_gate_cost.enable
           note: survivor 108 (control): rtl/ame_lane.sv:183: 'subblock_start | (|pulse)' stuck at 1 in '(subblock_start | (|pulse)) & ~stall', in the logic of g_lane[3].u_lane.u_gate_pulse.enable
   PASS  faults       52 of 52 items passed, 81 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ame: 32 passed; not applicable: antenna, levels

The default draw caught 29 of 30 and 19 of 20. Survivor 1 is the change
argued equivalent in R21 and R62. Survivor 108 holds lane 3's pulse gate
open in every cycle out of a stall; it is the change of the planted
fault ``pulse_shift_idle`` (in lane 1), which the gating check's group
rule stops, and it survives only because that rule does not bind in the
flattened mutation design (``signoff/pending``, row ``gating-flat``).

5. R74: DRC windows
===================

Twenty-one draws of sign-off's DRC group (``--only drc --seed N -j 3``,
seeds 201 to 221) ran on a clone of c1f8492 holding the release layout's
final DEF, GDS and netlists, whose DEF equals R72's. With draw 171 of R72
and the default draw of R73 they were joined by ``make drc-union``
(``runs/r74_drc_windows.txt``). Every draw was clean. The union covers
285 of the 406 windows of the 27 x 18 grid that hold layout, 70.2%; the
121 never drawn are listed there. A draw adds fewer windows the more
there are, from 97 for the first to 2 for the last.
