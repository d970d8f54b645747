..
   ==========================================================================
   release_1.1.rst : Moulins-AME release 1.1
   ==========================================================================

==========================
Moulins-AME release 1.1
==========================

1. Release
==========

Release 1.1 of ``ame`` is the routed block of commit 934d962, with the RTL
frozen at commit 697a24e as in release 1.0. It is release 1.0's routed
layout with 45 clusters of spare cells added into its gaps, so that a
late change to the function can be made on metal alone. A clean checkout
of 934d962 rebuilt every layout stage and the hand-off views, and passed:

- the whole sign-off, ``make signoff SIGNOFF_ARGS="--record --seed 7"``:
  SIGNOFF PASS and every own check passing (run R24);
- the release bars on the same database, ``signoff run signoff/ame.toml
  --release``: SIGNOFF PASS with nothing open (run R25).

Later commits add records and documents, and one bench case that answers
a survivor of draw 7 (commit 80508d9, section 4). None of them changes
the RTL, the flow or the layout.

2. What changed since 1.0
=========================

The changes are listed in the following table.

=========================  ==================================================================
Item                       Change
=========================  ==================================================================
Spare cells                720 spares and 45 tie cells in 45 clusters (specification,
                           section 10), added by the stage ``spares`` into the gaps of the
                           routed 1.0 database; 97.1 um2 and 0.8 uW of leakage (R20)
Sign-off configuration     ``[frozen]`` holds the 1.1 layout to the 1.0 database, with the
                           spares as the only exception; the spare check has a planted fault
Own checks                 ``check-spares`` (mix, ties, free outputs, mouths, reach); the
                           floorplan check leaves spare flops out of the chains
Hand-off views             rebuilt on the new layout, with ``views/ame_spares.txt``
Testbenches                a lane 2 clamp case, the exact wait state after the fabric reset,
                           and four gating bench rules, each with a planted fault (R21)
Records                    the five worst paths of each whole run, the union of the DRC
                           windows (R22), the cause of the ``src_valid`` hold arc (R20)
=========================  ==================================================================

Nothing else changed. The RTL, the constraints, every layout stage up to
the ECO, the outline, the pins, the clock tree and every 1.0 cell and
wire are release 1.0's, which ``frozen`` checks. Timing, drop and power
are within rounding of release 1.0's (R20, R24).

3. What was checked
===================

The sign-off command checked the bench on RTL, on the synthesized netlist
and on the final netlist; coverage; mutants; equivalence of the netlists
with the RTL; clock-domain crossings; the frozen comparison with release
1.0; setup and hold in both modes at SS, TT and FF on extracted
parasitics with 5% OCV; port budgets and skew; slew, capacitance and
fanout; the power grid and its static drop; power; DRC; the tracing of
the GDS to every pin; placement, macros and routing; the constraints of
both modes; the committed views against rebuilt ones; the outline goal;
and the fourteen planted faults of the project's own checks. ``make
signoff`` then ran the own checks: four-state reset on RTL and netlist,
the corner-to-corner loop, the gating bench, scan shift on the routed
netlist, equivalence, clock skew and its planted fault, the floorplan
check, the spare check, the SLVT share, and the hand-off checks with
their planted faults.

4. What was not checked
=======================

- DRC runs on a sample of 107 of the die's 532 windows a draw, weighted
  by signal wires. Sixteen draws of the 1.1 layout (the default and seeds 7 to 21) cover
  304 of the 444 windows that hold layout, all clean. The other 140 are
  unchecked: 81 over the macros with no cell, 34 with fill alone and 25
  with 838 logic cells (R22, ``runs/r22_drc_windows.txt``).
- The fakeram macros have typical timing views only, used at every corner
  with twice the derate, and no layout. Every timing, power and drop
  figure that touches a macro is an estimate.
- Mutants: five survivors of draws 5, 6 and the default draw are argued
  equivalent, each with a gating bench assertion seen to fail on a
  planted fault, and still count as survivors (R21). Draw 7 (R24) left
  five survivors. One, lane 3's lower clip bound, is caught by a case
  added after the release. The other four (lane 0's read flag in a
  compute reset, the result push in a stall, lane 0's width code at the
  walk's start, the hold count from a power-up state) are argued
  equivalent in the R24 record, and two of those arguments have no bench
  assertion yet. The proof of the stall at the cost register ended undecided, so
  it stays an argument. The gating bench is an extra bench, so the
  release figure is the design's bench alone.
- The gating bench runs on RTL, and its cell probe on the mutants'
  netlist; it was not run on the routed netlist.
- Zero-delay simulation cannot show metastability at the crossing.
- The timing views leave the 5% derate of their clock-to-output arcs to
  the level that reads them (integration notes, section 4).
- No metal-only change has been made on the spares yet, so the ECO path
  of integration notes section 8 is described and not exercised.

5. Rebuilding the views
=======================

Release 1.1, from a clean checkout of 934d962 with the machine's tools
(``tools/README.rst``):

.. code-block:: text

   make signoff SIGNOFF_JOBS=8     # every stage, the views, sign-off and own checks
   make handoff                    # the views alone, into build/ame/handoff/
   make views                      # the committed copies in views/
   make handoff-check              # the views against the routed layout

Release 1.0, whose sources are commit 2d7c19b, from the same checkout:

.. code-block:: text

   make release-1.0                # exports 2d7c19b into build/release-1.0/ and builds its views

``make release-1.0`` writes release 1.0's layout and views into
``build/release-1.0/build/ame/``. Its committed views are those of commit
2d7c19b (``git show 2d7c19b:views/ame.lef``). A rebuilt view is byte-equal
to the committed one of its release (R15, R18, R24). ``make release-1.0``
run on commit 4cc95e9 took 200 s, and gave release 1.0's DEF (SHA-256
f4ba2f30) and its seven committed views byte for byte.
