..
   ==========================================================================
   release_1.5.rst : release 1.5 of Moulins-AME
   ==========================================================================

==========================
Moulins-AME, release 1.5
==========================

1. Release
==========

Release 1.5 adds a two-lane derivative of the block for a second product,
level ``ame_2lane``: the release 1.4 RTL with ``LANES`` = 2, laid out
from its own synthesis in an L of its own, at the clocks, modes, corners,
margins and port budgets of the 1.188 GHz part. A 16x16 step takes 310
cycles, so the derivative serves half the part's pixel rate, four clock
cycles per luma sample (specification, section 13). Its sources are
commit c9154f5.

.. image:: layout_2lane.png
   :width: 600
   :alt: Routed layout of the two-lane derivative

The 1.188 GHz part of release 1.4 and the 1.25 GHz grade of release 1.3
are unchanged. The part's synthesized netlist and DEF rebuild byte-equal
to release 1.4's from this commit (DEF SHA-256 963a4f6c), and the grade
is still made in a checkout of commit 997ada4.

2. The derivative
=================

``LANES`` is a package constant, so each level defines it in a file of
its own, ``rtl/levels/ame/ame_level_pkg.sv`` (4) and
``rtl/levels/ame_2lane/ame_level_pkg.sv`` (2), which the level's design
file names first (``design.json``, ``designs/ame_2lane.json``). The
Makefile takes every tool's RTL list from that design file, so synthesis,
the simulator, the equivalence proof and the gating bench see one count.
At two lanes the locked design testbench passes unchanged and prints
``FIGURE lanes 2`` and ``FIGURE step_cycles 310``. No RTL change was
needed. The gating bench, the loop bench and the power table follow the
lane count of the level they read.

The first synthesis gave 36,173 cells, 5,313 um2 of standard cells and
6,320 um2 of macros (R51). The box that holds them at 54% of the L is
205.74 x 137.16 um (28,219 um2, the L 23,088.6 um2), with the notch
corner at (123.12, 75.06), at 53.79%. The four window macros stand upright
in one row along the north of the west arm, each lane a pair back to back
with A's pins west and B's east, behind channels of 10.4, 23.9 and
9.6 um; the source macro stands at the south-west corner of the strip
under the notch, pins west. The first global route had no overflow, and
the first routed layout met every timing target (R51, R53).

3. Attempts
===========

The floorplan check held each lane's cells to the area of its budget
(its channels and its share of the band below the macros), but only
55.4% of lane 0's cell area and 34.4% of lane 1's lay inside it: placement
put the control units at the west end of the band next to their pins,
lane 0 across the shared channel's middle and lane 1's filters in the
strip under the notch. Two attempts held the lanes in their budgets with
placement regions and cost 645 ps and 253 ps of setup at placement, since
the placer spread each lane over its region (R52). The layout keeps free
placement, and the share stays a listed miss (``make lane-share``).

The equivalence proof of the derivative's routed netlist stayed
undecided after its 1800 s budget on three bits of lane 0's vertical
filter sum. With the synthesis stages as hints it passed in 17 s, and the
part's in 27 s (R55).

4. Release 1.4's open items
===========================

- DRC: draws 58 to 67 of release 1.4's layout, each clean, bring the
  union to 309 of its 444 layout windows, over release 1.2's 308; 135
  stay unchecked and are listed in ``runs/r54_drc_windows.txt`` (R54).
- Mutants: of the survivors of draw 56 and draw 51's survivor 110, seven
  are stopped by new rules of the gating bench and planted as faults of
  both sign-off configurations; the result queue's tail loaded in every
  cycle and lane 2's first-flag gate without the stall are argued
  equivalent (R56).
- README: one small picture of the part; release 1.4's utilization and
  the cost of its power changes in cells are stated there.

5. Runs
=======

The runs of the release are recorded in ``runs/r57_release_1_5.rst``,
each on a clean clone of commit c9154f5, and summed up in the following
table.

=====  ===========================================  ==========================================================
Run    What                                         Result
=====  ===========================================  ==========================================================
R57    derivative, ``make signoff``, draw 115        SIGNOFF PASS, 29 passed; own checks pass; ``make`` 0
R58    part, ``make signoff``, draw 71               SIGNOFF PASS, 30 passed; figures equal R45's; ``make`` 0
R59    derivative, ``--release``                     SIGNOFF PASS, 30 passed; mutants 28 of 30, 17 of 20
R60    part, ``--release``                           SIGNOFF PASS, 31 passed; mutants 28 of 30, 18 of 20
R61    derivative DRC draws 101 to 119               174 of 246 windows, 70.7%, every draw clean
R54    part DRC draws 58 to 67                       309 of 444 windows with R50's union, every draw clean
=====  ===========================================  ==========================================================

The derivative's figures: setup +24.1 ps and hold +8.1 ps over both
modes at SS, TT and FF; clock skew 22.3 ps at SS and 14.2 ps at FF;
static drop 2.26% on VDD and 2.35% on VSS; 54.88 mW on the workload, of
which 15.05 mW logic; SLVT 29.2%; 36,173 synthesized and 43,919 placed
cells, with 448 spares in 28 clusters; 310 cycles a 16x16 step (155
scaled to four lanes); box 28,219 um2.

6. What was checked
===================

- Every sign-off check of both layouts, whole (R57, R58) and with the
  release bars (R59, R60), and the project's own checks of both in
  ``make signoff``.
- ``FIGURE lanes 2`` on the derivative's RTL bench and on its synthesized
  and final netlists (sign-off's ``bench`` and ``gatesim`` in R57), and
  the part's synthesized netlist and DEF byte-equal to release 1.4's.
- The gating bench, its rules and its planted faults at four and two
  lanes, in CI and in both sign-off configurations' faults.
- A global route of the derivative with no overflow before the layout
  went further, the floorplan check's pin sides and the check that no
  west or notch-west pin faces a macro's back, each with a planted fault.
- The derivative's density and congestion maps (``make maps``).
- CI on a clean clone of c9154f5 with an empty HOME: 32 of 32 steps.

7. What was not checked
=======================

- The derivative's lanes are not held inside their budgets: 55.4% and
  34.4% of their cell area lie inside, and ``make lane-share`` fails
  (R52).
- DRC windows never drawn: 72 of the derivative's 246 and 135 of the
  part's 444, listed in ``runs/r61_drc_windows.txt`` and
  ``runs/r54_drc_windows.txt``.
- Mutant survivors of draws 115, 71 and the release draws were not all
  analysed; sign-off counts survivors that the gating bench stops,
  since it runs that bench on a flattened design.
- Glitch power, timing with macro views other than typical, the spares
  in use and scan patterns of either layout.
- The gating bench runs on RTL only; the grade's checkout keeps its own
  older bench.

8. Building each part
=====================

The part is made from the current tree. The derivative is made in a
checkout of commit c9154f5 in ``build/release-1.5/`` and the grade in a
checkout of commit 997ada4 in ``build/release-1.3/``, so later changes to
the shared RTL and flow leave both as released. Sign-off of the
derivative runs from the current tree against the checkout's layout,
because the locked limits of the current tree must judge it. The
following table gives the command that builds each layout and its
sign-off.

======================  ==========================================  ==============================================
Part                    Layout and views                            Sign-off
======================  ==========================================  ==============================================
1.188 GHz, release 1.4  ``make layout handoff``                     ``make signoff``
two-lane derivative     ``make LEVEL=ame_2lane layout handoff``     ``make LEVEL=ame_2lane signoff``
1.25 GHz grade          ``make GRADE=1250 layout handoff``          ``make GRADE=1250 signoff``
release 1.4             ``make release-1.4``                        in its checkout, ``build/release-1.4/``
release 1.2             ``make release-1.2``                        in its checkout, ``build/release-1.2/``
======================  ==========================================  ==============================================
