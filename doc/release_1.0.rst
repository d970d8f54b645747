..
   ==========================================================================
   release_1.0.rst : Moulins-AME release 1.0
   ==========================================================================

==========================
Moulins-AME release 1.0
==========================

1. Release
==========

Release 1.0 of ``ame`` is the routed block of commit 2d7c19b, with the RTL
frozen at commit 697a24e. A clean checkout of 2d7c19b rebuilt every layout
stage and the hand-off views, and passed:

- the whole sign-off, ``make signoff SIGNOFF_ARGS="--record --seed 6"``:
  SIGNOFF PASS and every own check passing (run R18);
- the release bars on the same database, ``signoff run signoff/ame.toml
  --release``: SIGNOFF PASS with nothing open (run R19).

Later commits add only records and documents. The routed layout is the
one that R10 signed off and R11 and R17 rebuilt, byte-equal in its DEF.

2. What was checked
===================

The sign-off command checked the bench on RTL, on the synthesized netlist
and on the final netlist; coverage; mutants; equivalence of the netlists
with the RTL; clock-domain crossings; setup and hold in both modes at SS,
TT and FF on extracted parasitics with 5% OCV; port budgets and skew;
slew, capacitance and fanout; the power grid and its static drop; power;
DRC; the tracing of the GDS to every pin; placement, macros and routing;
the constraints of both modes; the committed views against rebuilt ones;
the outline goal; and the eight planted faults of the project's own
checks. ``make signoff`` then ran the own checks: four-state reset on RTL
and netlist, the corner-to-corner loop, the gating bench, scan shift on
the routed netlist, equivalence, clock skew at SS, TT and FF and its
planted fault, the floorplan check, the SLVT share, and the hand-off
checks with their planted faults.

3. What was not checked
=======================

- DRC runs on a sample of 107 of the die's 532 windows a draw. The
  default draw and draws 2 to 6 passed; windows outside them are
  unchecked, and the union of the drawn windows was not computed.
- The fakeram macros have typical timing views only, used at every corner
  with twice the derate, and no layout (they are black boxes in DRC and in
  the GDS tracing). Every timing, power and drop figure that touches a
  macro is an estimate.
- Mutants: the stall ignored at the cost register survives every draw and
  is argued equivalent (R14), with no proof. Draw 5 left four survivors
  (R17), and draw 6 two (R18, 29 of 30 and 19 of 20), none of them yet
  answered by a test. The gating bench, which catches
  the rate gate mutant, is an extra bench and does not count at a
  release, so the release figure is the design's bench alone.
- The gating bench runs on RTL only.
- Zero-delay simulation cannot show metastability at the crossing.
- The timing views leave the 5% derate of their clock-to-output arcs to
  the level that reads them (integration notes, section 4).

4. Rebuilding the views
=======================

From a clean checkout with the machine's tools (``tools/README.rst``):

.. code-block:: text

   make signoff SIGNOFF_JOBS=8     # every stage, the views, sign-off and own checks
   make handoff                    # the views alone, into build/ame/handoff/
   make views                      # the committed copies in views/
   make handoff-check              # the views against the routed layout

``make handoff`` writes ``ame.gds``, ``ame.lef``, ``ame.v``,
``ame_slow.lib``, ``ame_typical.lib``, ``ame_fast.lib``, the SPEF of each
corner, ``ame_func.sdc``, ``ame_shift.sdc`` and ``ame_scan_chains.txt``.
The GDS, the netlist and the SPEF are build products and are not
committed. A rebuilt view is byte-equal to the committed one (R15, R18).
