..
   ==========================================================================
   release_1.3.rst : Moulins-AME release 1.3
   ==========================================================================

==========================
Moulins-AME release 1.3
==========================

1. Release
==========

Release 1.3 adds a 1.25 GHz grade of ``ame`` beside the 1.188 GHz part.
The grade is a new layout of the release 1.2 RTL, from synthesis on, with
``clk`` at 800 ps, in the slot of the 1.188 GHz part: the same outline,
pins and pin order, and an abstract that is byte-equal to release 1.2's.
The 1.188 GHz part is release 1.2, unchanged, and still builds at the
head of main. Both parts are built from commit 997ada4.

.. image:: layout_1250.png
   :width: 600
   :alt: Routed layout of the 1.25 GHz grade

A clean checkout of 997ada4 passed, for each part:

- the whole sign-off with a new draw of mutants and DRC windows, ``make
  GRADE=1250 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 41"``
  for the grade (run R36) and ``make signoff SIGNOFF_JOBS=8
  SIGNOFF_ARGS="--record --seed 42"`` for the part (run R37):
  SIGNOFF PASS, and every own check passing;
- the release bars on the same database, ``signoff run
  signoff/ame_1250.toml --release`` (run R38) and ``signoff run
  signoff/ame.toml --release`` (run R39): SIGNOFF PASS with nothing
  open.

The part's DEF, rebuilt at 997ada4, is byte-equal to release 1.2's
(SHA-256 7b4d00a8), and so are its eight committed views.

2. The grade
============

The grade's limits are the part's with the compute clock and the bound on
crossings and asynchronous inputs at 800 ps (specification, section 11).
``GRADE=1250`` on make's command line selects the grade's constraints
(``constraints/ame_1250_func.sdc``, ``constraints/ame_1250_shift.sdc``),
its settings (``flow/grade_1250.tcl``), its build folder
(``build/ame_1250/``), its sign-off configuration
(``signoff/ame_1250.toml``) and its views (``views/1250/``). It runs the
stages of the part: synthesis, floorplan, pins, grid, placement, scan,
repair, clock tree, routing, the ECO stage, spares and GDS, with a
database after each.

Three settings differ from the part's. The outline is given as release
1.2's, rather than sized from the netlist. Every signal pin takes its
layer and shape from release 1.2's abstract, since the pin placer
follows the netlist's connections and moved 551 pins in the first run
(R31). The hand-off parasitics come from the open extractor, since the
router's extractor put the grade's views 5.2 ps from sign-off's timing
(R32). Synthesis, cells, threshold mix and the clock tree are the flow's,
unchanged: the first attempt at 800 ps met every target, and two probes
of synthesis (higher mapping effort, adders without FAx1) gave no more
slack at global route for more SLVT or more area (R33). Macros, grid and
clock structure are those of the part, so no new design review was
needed.

The figures of both parts stand side by side in the following table.

======================================  ==================================  ==================================
Figure                                  1.188 GHz part (R37)                1.25 GHz grade (R36)
======================================  ==================================  ==================================
``clk`` period                          842 ps                              800 ps
Worst setup slack, both modes, SS       +17.8 ps                            +20.4 ps
Worst hold slack, FF                    +7.8 ps                             +7.4 ps
clk skew, SS and FF (own script)        23.3 and 14.4 ps                    35.2 and 21.1 ps
hclk skew, SS and FF (own script)       20.5 and 10.4 ps                    5.0 and 4.5 ps
Port register spread, clk at SS         18.7 ps                             17.7 ps
Synthesized cells                       59,592                              60,370
Placed cells, spare and tie cells       70,890, 765                         72,764, 782
Standard cell area                      10,582 um2                          10,801 um2
SLVT share                              26.8%                               28.9%
Static drop, VDD and VSS                2.58% and 2.50%                     2.52% and 2.39%
Power on the workload (estimate)        103.1 mW                            105.8 mW
Energy of the workload (estimate)       1,084 nJ in 10.51 us                1,100 nJ in 10.40 us
Step of a 16x16 CU at four lanes        166 cycles                          166 cycles
Die                                     49,087 um2                          49,087 um2
Mutants, draw of the whole run          27 of 30, 20 of 20 (draw 42)        29 of 30, 19 of 20 (draw 41)
Mutants, default draw                   28 of 30, 20 of 20                  28 of 30, 20 of 20
DRC windows drawn, of 444               309 (69.6%), 19 draws               277 (62.4%), 8 draws
======================================  ==================================  ==================================

3. CI and the proof of the placement
====================================

The proof of CI's from-scratch placement of the 1.2 RTL had ended
undecided (R26). Its cause was the scan flops in the proof's netlist: the
equivalence tool's search found no register relation with them in, even
with ``scan_en`` held at 0, and the released netlist had passed only by
its budget. The proof's copy now writes them as plain flops after it has
traced every scan enable pin to ``scan_en`` (R34). CI proves the
placement of both parts again, each in under a minute, besides the
released netlist, and places the grade and runs its early sign-off.

4. What was checked
===================

For each part, the sign-off command checked the bench on RTL, on the
synthesized netlist and on the final netlist; coverage; mutants;
equivalence of the final netlist with the synthesized one and with the
RTL; clock-domain crossings; ``[frozen]`` (the grade's ports, pins, pin
order and outline against release 1.2's DEF; the part's layout against
release 1.1's with its base layers); setup and hold in both modes at SS,
TT and FF on extracted parasitics with 5% OCV; port budgets and skew at
the port registers; slew, capacitance and fanout; the power grid and its
static drop; power on the workload; DRC on the draw; the tracing of the
GDS; placement, macros and routing; the constraints of both modes; the
committed views against rebuilt ones; the goals; and the planted faults
of the own checks. ``make signoff`` then ran the own checks: four-state
reset on RTL and the routed netlist, the loop, the gating bench, scan
shift through the 16 chains on the routed netlist, the equivalence proof,
clock skew at SS, TT and FF with its planted fault, the floorplan, spare
and SLVT checks, the hand-off checks with their planted faults, and for
the grade the comparison of its abstract with release 1.2's
(``slot-lef``), for the part the register test on both routed netlists
and the GDS comparison with release 1.1.

5. What was not checked
=======================

- DRC runs on a sample of 107 of the die's 532 windows a draw, weighted
  by signal wires. The grade's draws (41, the default and 43 to 48)
  cover 277 (62.4%) of its 444 windows that hold layout, all clean; the
  rest of the grade's layout is not judged by the deck. The part's
  coverage is release 1.2's, with draw 42 added: 309 of 444 (69.6%).
- Mutants: survivors of the mutant flow, which binds no gating rule,
  still count there. Draw 41 of the grade keeps lane 1's window macro B
  enable held high, which the window macro rule stops, and lane 2's
  window position gate without the stall, argued equivalent under the
  one-job rule. Draw 42 of the part keeps lane 3's window macro A enable
  held high (window macro rule), the source macro's enable held high (the
  source macro rule of 31fd4fb, added after these runs) and an inverted
  bit of a SATD sum that cancels over a candidate, argued equivalent
  (R35 record, sections 2 and 3).
- The equivalence proofs read the scan flops as plain flops, so the SE
  and SI pins are covered by the trace of every enable to ``scan_en`` and
  by the scan shift simulation, not by the proof (R34).
- The grade's hand-off parasitics come from the open extractor and the
  part's from the router's. Each set equals its sign-off timing within
  the check's 5 ps, but the two parts' views were not made by one
  method.
- The grade's spares have never carried a change. Its chain 15 holds the
  BUS_ERROR flop and inverts, so the part's scan patterns do not serve
  it.
- The gating bench runs on RTL, and its cell probe on the mutants'
  netlist; it was not run on either routed netlist.
- Zero-delay simulation cannot show metastability at the crossing.
- The fakeram macros have typical timing views only, used at every corner
  with twice the derate, and no layout. Every timing, power and drop
  figure that touches a macro is an estimate, and the power figures are
  estimates on the bench's workload.
- The timing views leave the 5% derate of their clock-to-output arcs to
  the level that reads them (integration notes, section 4).

6. Building both parts
======================

From a clean checkout of 997ada4 with the machine's tools
(``tools/README.rst``):

.. code-block:: text

   make signoff SIGNOFF_JOBS=8              # the 1.188 GHz part: release 1.2 again, its views, sign-off, own checks
   make GRADE=1250 signoff SIGNOFF_JOBS=8   # the 1.25 GHz grade, from synthesis, its views, sign-off, own checks
   make layout                              # the part's layout alone, into build/eco/
   make GRADE=1250 layout                   # the grade's layout alone, into build/ame_1250/
   make handoff                             # the part's views, into build/eco/handoff/
   make GRADE=1250 handoff                  # the grade's views, into build/ame_1250/handoff/
   make views                               # the part's committed copies in views/
   make GRADE=1250 views                    # the grade's committed copies in views/1250/

The grade's sign-off builds the part's layout first, since its
``[frozen]`` table starts from release 1.2's DEF. A rebuilt GDS differs
from an earlier one only in the dates that the stream writes.

The commands above are those of commit 997ada4. From release 1.8 on,
``GRADE=1250`` names the grade's configuration of the one layout of the
current tree, and release 1.3's grade is built by ``make release-1.3``,
which runs ``make GRADE=1250 layout`` in a checkout of 997ada4 in
``build/release-1.3/`` (final DEF SHA-256 8d67e244, as R36's). Its
committed views, ``views/1250/``, left the tree in release 1.8; they
stand in commit 997ada4, and ``make GRADE=1250 views`` in that checkout
writes them again.
