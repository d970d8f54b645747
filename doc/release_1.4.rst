..
   ==========================================================================
   release_1.4.rst : release 1.4 of Moulins-AME
   ==========================================================================

==========================
Moulins-AME, release 1.4
==========================

1. Release
==========

Release 1.4 is a new layout of the 1.188 GHz part, from synthesis on,
that takes 13.3% less logic power on the workload than release 1.2:
25.83 mW against 29.78 mW, where the target was at most 26.80 mW
(specification, section 12). Every other target of the specification
holds, and the part keeps the slot of release 1.2: its outline, pins and
pin order pass ``[frozen]`` against release 1.2's DEF, and its abstract
is byte-equal to release 1.2's. Its sources are commit b1e6a65.

.. image:: layout_1.4.png
   :width: 600
   :alt: Routed layout of release 1.4

The RTL changed in the lanes and the rate pipeline, where the power
table showed registers clocked for nothing (specification, section 5;
design review, section 4). Function, cycle counts, the register map and
the ports are unchanged, and the locked design bench passes unchanged.

Release 1.2 stays buildable: ``make release-1.2`` builds it from commit
54798fc in ``build/release-1.2/``, its DEF byte-equal to release 1.2's
(SHA-256 7b4d00a8). The 1.25 GHz grade stays release 1.3's layout of the
release 1.2 RTL: ``make GRADE=1250 ...`` makes each goal in a checkout
of commit 997ada4 in ``build/release-1.3/``.

2. Baseline and where the power went
====================================

Sign-off's power check on release 1.2's layout gave 103.12 mW, of which
73.34 mW are the macros' and 29.78 mW logic (R41). The power table by
unit and clock gate (``runs/r41_power_units.rst``, written by
``scripts/power_by_unit.py``) put 62% of the logic power in registers
and clock buffers, and showed the causes written down before the first
attempt (R41 record, section 3): the lanes' pipelines, read data and
filters clocked in every cycle out of a stall while a subblock was in
flight in 85% of them; the column store copying each row through up to
nine registers; the rate pipeline running through the whole job though
its results settle 25 cycles after a step start; and the subblock pulses
shifting zeros.

3. Attempts
===========

=========  ============================================  ============  ==========  ======  ==================================
Attempt    Change                                        Logic power   Reduction   SLVT    Timing in the flow (setup, hold)
=========  ============================================  ============  ==========  ======  ==================================
R41        release 1.2, the baseline                     29.78 mW      --          26.8%   +17.8, +7.8 ps (sign-off, R37)
R42 (1)    lanes' pipelines run only while a subblock    26.81 mW      9.98%       34.6%   +18.1, +5.5 ps
           is in flight; column store as rings of
           slots; pulses shift only while one is set
R43 (2)    1 with LVT clock tree buffers, and the slack  --            --          --      stopped at global route: one gcell
           given back as power after repair                                                edge at capacity
R44 (3)    1 with the rate window and LVT clock tree     25.83 mW      13.27%      31.0%   +10.9, +8.5 ps
           buffers, no power recovery
=========  ============================================  ============  ==========  ======  ==================================

Attempt 1 met 9.98%, 0.01 mW short of the bound. The column store's
read multiplexers lengthened the path into the vertical filter, and the
repair put SLVT on it: 65% of that filter's cells, and 34.6% of all
cells, near the 35% limit. The flops' power of the filter fell by 54%,
its logic's rose by 31% (``runs/r42_power_units.rst``). Attempt 2 added
two flow changes: a clock tree of LVT buffers, whose internal power on
the tree's nets is 12 to 15% under SLVT's, and the repair's power
recovery after setup repair on the global routes. The recovery took its
own changes back ("it saved no area, or it cost slack") and changed
nothing, so the flow does not call it; the run stopped at its global
route check with one edge at capacity, and was not routed. Attempt 3
kept the LVT tree without the recovery and added the rate window. It
routed clean, met timing in the flow and took 25.83 mW: the clock
buffers fell from 6.04 to 4.52 mW, the rate pipeline from 0.65 to 0.16
mW and the lanes' filters from 13.2 to 11.0 mW
(``runs/r44_power_units.rst``). Its layout is the release.

4. Runs
=======

Whole runs on clean checkouts, each with ``--record`` and a new draw:

- R45, the part (commit b1e6a65): ``make signoff SIGNOFF_JOBS=8
  SIGNOFF_ARGS="--record --seed 51" SIGNOFF_OUT=build/signoff/r45``.
- R46, the grade (commit b1e6a65, which makes it in a checkout of
  997ada4): ``make GRADE=1250 signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS="--record
  --seed 53"``.

Then ``--release`` on each, each with its own ``--out``: R48, the part,
and R49, the grade, both passed with nothing open. DRC draws of the part
alone were added (R47). The record of these runs is
``runs/r45_release_1_4.rst``.

5. What was checked
===================

For the part, the sign-off command checked the bench on RTL, on the
synthesized netlist and on the final netlist; coverage; mutants;
equivalence of the final netlist with the synthesized one and with the
RTL; clock-domain crossings; ``[frozen]`` ports, pins, pin order and
outline against release 1.2's DEF; setup and hold in both modes at SS,
TT and FF on extracted parasitics with 5% OCV; port budgets and skew at
the port registers; slew, capacitance and fanout; the power grid and
its static drop; power on the workload and the logic power goal; DRC on
the draw; LVS; placement, macros and routing; the constraints of both
modes; the committed views against rebuilt ones; the goals; and the
planted faults of the own checks, the four new gating faults among them.
``make signoff`` then ran the own checks: four-state reset on RTL and the
routed netlist, the loop, the gating bench, scan shift through the 16
chains on the routed netlist, the equivalence proof, clock skew at SS,
TT and FF with its planted fault, the floorplan, spare and SLVT checks,
the hand-off checks with their planted faults, the abstract against
release 1.2's (``slot-lef``), and the register test on release 1.4's
and release 1.1's routed netlists.

6. What was not checked
=======================

- DRC runs on a sample of 107 of the die's 532 windows a draw. Release
  1.4's six draws (51 to 57) cover 251 of the 444 windows that hold
  layout, under release 1.2's union of 308: the release misses its bar on
  DRC coverage. The 193 windows never drawn are unchecked on release
  1.4 and listed in ``runs/r50_drc_windows.txt`` (R50).
- Glitch power is not counted: the activity comes from a simulation
  without cell delays. The column store's read multiplexers, whose
  selects change in every cycle, may glitch more than the shift register
  they replace; no figure is claimed for glitches either way.
- The power figures take the macros at the assumed 5 and 3 mW, and the
  fakeram views are typical only: every power, drop and timing figure
  that touches a macro is an estimate.
- Mutants: draw 51 kept two survivors and the release bars' draw 56
  eight, all within the bars (R45 record, sections 2 and 4); those argued
  equivalent still count, and those of draw 56 were not analysed in this
  release.
- The equivalence proofs read the scan flops as plain flops; the SE and
  SI pins are covered by the trace of every enable to ``scan_en`` and the
  scan shift simulation (R34).
- The gating bench runs on RTL only.
- Zero-delay simulation cannot show metastability at the crossing.
- The timing views leave the 5% derate of their clock-to-output arcs to
  the level that reads them (integration notes, section 4).
- The spares of release 1.4 have never carried a change.

7. Building each part
=====================

From a clean checkout of b1e6a65 with the machine's tools
(``tools/README.rst``):

.. code-block:: text

   make signoff SIGNOFF_JOBS=8              # release 1.4: release 1.2 for [frozen], layout, views, sign-off, own checks
   make layout                              # release 1.4's layout alone, into build/ame/
   make handoff                             # its views, into build/ame/handoff/
   make views                               # its committed copies in views/
   make release-1.2                         # release 1.2, from commit 54798fc, into build/release-1.2/
   make GRADE=1250 signoff SIGNOFF_JOBS=8   # the 1.25 GHz grade of release 1.3, in a checkout of 997ada4
   make GRADE=1250 layout                   # its layout alone, in build/release-1.3/build/ame_1250/

A rebuilt GDS differs from an earlier one only in the dates that the
stream writes.
