..
   ==========================================================================
   release_1.6.rst : release 1.6 of Moulins-AME
   ==========================================================================

==========================
Moulins-AME, release 1.6
==========================

1. Release
==========

Release 1.6 is a new layout of the 1.188 GHz part, from synthesis on,
with less standard-cell area than release 1.4: 11,042.1 um2 against
11,634.7 um2, 5.1% less (R65). The target was at most 10,470 um2, 10%
less (specification, section 14), and it was missed after three
attempts; the miss stands in ``signoff/pending`` with its cause. The
logic power on the workload stays under release 1.4's target of 26.80
mW, and every other target of the specification holds. The part keeps
release 1.2's slot, its pins and its pin order, and its RTL is release
1.4's, unchanged. Its sources are commit 5d7c7d4.

.. image:: layout_1.6.png
   :width: 600
   :alt: Routed layout of release 1.6

The change is in the flow alone: synthesis at its longest search, shift
chains ordered by clock gate, hold repaired with the kit's delay cells
at smaller margins, and a threshold recovery that holds the SLVT share
at 32%. No unit, pipeline stage or memory changed, so the design review
has no new finding.

Release 1.4 stays buildable: ``make release-1.4`` builds it from commit
b1e6a65 in ``build/release-1.4/``, its DEF byte-equal to R45's (SHA-256
963a4f6c). The two-lane derivative stays release 1.5's layout, made in a
checkout of commit c9154f5, and the 1.25 GHz grade stays release 1.3's,
made in a checkout of 997ada4.

2. Baseline and where the area went
===================================

``make area-table`` (``scripts/area_table.py``) sums a layout's standard
cells by unit and class; on release 1.4's layout its total equals
sign-off's ``cell_area_um2`` of 11,634.7 um2 (R63). Flops took 36% of
it, logic 51%, hold buffers 5.6% and repair buffers 4.1%; by unit, the
four lanes' filters took 42%. Against release 1.2 the area had grown by
1,053 um2, 826 of them in the filters, where the column store's read
multiplexers of release 1.4's power recovery stand. The causes were
written down before the attempts (R63, section 4): hold buffers on
shift paths between two clock gates' branches, hold margins counted
twice, delay cells barred, and synthesis at its default effort.

3. Attempts
===========

Each attempt was judged at global route against release 1.4's own
stage (R64).

=========  ==============================================  ===========  ===========  ======
Attempt    Change                                          Synthesis    Global       SLVT
                                                           um2          route um2
=========  ==============================================  ===========  ===========  ======
R45        release 1.4, the baseline                       9,448.1      11,529.0     31.3%
1          hold at its causes, threshold recovery          9,448.1      11,271.7     32.0%
2          1 with synthesis at its longest search          9,108.6      10,942.8     31.0%
3          2 with constant registers left to synthesis     8,961.5      10,879.4     32.0%
=========  ==============================================  ===========  ===========  ======

Attempt 1 took the hold buffers from 653 to 359 um2, but its first run
left 38.3% of the cells SLVT: the setup repair changes thresholds
freely, at no cost in area. The threshold recovery was added then, and
holds the share at 32% without losing setup. Attempt 2's synthesis gave
340 um2 less, which the repair first gave back by rebuilding 5,650
cells of logic at the tree; told that the netlist was shaped for its
clock, it rebuilt few. Attempt 3 gained 63 um2 more at global route,
but sign-off's comparison with the RTL cannot follow registers that are
constant only from reset, so it was not routed. Attempt 2 routed to
11,042.1 um2 and is the release.

What limits the area is the 11,599 scan flops (4,230 um2, 38%) and the
filters' read multiplexers. Taking those out needs a new schedule of
the vertical filter, a change of units and pipeline with a review of
its own, which was not attempted.

4. Release 1.5's open items
===========================

- Mutants (R62): each survivor of draws 115 and 71 and of the release
  draws got a rule of the gating bench with a planted fault (lane 0's
  read flag stuck at 1 among them), an argument of equivalence, or a
  proof: the result queue's push without the hub's stall copy was
  proved equivalent by induction (``tests/formal/``).
- The gating bench's rules now judge macro pins, gate cells and ports
  where they can, and so attach in the mutation check's flattened
  design: survivors 16, 95, 10 and 101 are stopped there. Rules that
  read internal registers cannot attach, because the flattened design
  keeps no internal name; this stands in ``signoff/pending`` as a
  ``tool:`` row, with ``make gating-check`` standing in.
- Release 1.4's DRC union stays at 309 of 444 windows (69.6%, R54).
- The lanes' share of the derivative stays listed (``lane-share``).

5. Runs
=======

On a clean clone of commit 5d7c7d4, with nothing built beforehand:

- R65, the part: ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record
  --seed 120" SIGNOFF_OUT=build/signoff/r65``: SIGNOFF OPEN, 29 passed, open on the
  area goal alone (11,042 against at most 10,470 um2); setup +9.0 ps,
  hold +7.0 ps, 25.05 mW of logic power, drop 2.32% and 2.22%, mutants
  of draw 120 27 of 30 and 19 of 20; every own check passed.
- R66, the release bars: ``signoff run signoff/ame.toml --release -j 8
  --out build/signoff/r66``: SIGNOFF FAIL on the area goal alone, 30
  passed, record 19 of 19, mutants 28 of 30 and 18 of 20.
- R67, DRC draws of the new layout and their union (``make drc-union``,
  ``runs/r67_drc_windows.txt``): 19 draws, all clean, cover 327 of
  444 windows, 73.6%.

The derivative's and the grade's inputs did not change, so neither was
run again. The record of these runs is ``runs/r65_release_1_6.rst``.
After the release, commit 1bfa7e9 answered draw 120's survivors (R68):
one is stopped by a new rule of the gating bench and planted, three are
argued equivalent.

6. What was checked
===================

- Every sign-off check of the new layout, whole (R65) and with the
  release bars (R66), and the project's own checks in ``make signoff``,
  the area table against sign-off's cell area among them.
- The area table's sum against sign-off's ``cell_area_um2`` on release
  1.4's layout (R63) and on release 1.6's (R65), and its planted fault.
- Release 1.4's final DEF rebuilt byte-equal by ``make release-1.4``,
  and the derivative's by ``make LEVEL=ame_2lane layout``, each from a
  fresh checkout.
- The derivative's lock group against its locked limits, which now hold
  its outline goal.
- The new gating bench rules and planted faults, in the project's
  simulator and in sign-off's, on the RTL and on flattened copies, and
  the result queue's push proved by induction (R62).
- CI on a clean clone of c539cff with an empty HOME, alone on an idle
  machine: 32 of 32 steps in 12 min 3 s. Commit c539cff follows the
  release commit and only sets CI's expected step count to 32, since the
  part's SLVT step at placement was taken out; on a667a9d the 32 steps
  had passed and the old count of 33 failed the run.

7. What was not checked
=======================

- The area target: 11,042.1 um2 against at most 10,470 um2, listed in
  ``signoff/pending``.
- DRC windows never drawn on the new layout (117 of 444), listed in
  ``runs/r67_drc_windows.txt``; release 1.4's union stays at 309 of 444.
- Survivors 103 and 105 of the default draws still count in the
  mutation check, whose flattened design keeps no internal name for the
  gating bench's rule to bind (``signoff/pending``, a ``tool:`` row);
  the equivalence arguments of R62 other than the queue's push are
  written, not proved.
- The part's placed design in CI is no longer held to the SLVT share,
  which the flow sets after the clock tree; the routed layout is.
- Glitch power, timing with macro views other than typical, the spares
  in use, and scan patterns of the new layout.
- The derivative and the grade were not run again, since no input of
  their builds changed.

8. Building each part
=====================

The part is made from the current tree. The derivative is made in a
checkout of commit c9154f5 in ``build/release-1.5/`` and the grade in a
checkout of commit 997ada4 in ``build/release-1.3/``; sign-off of the
derivative runs from the current tree against its checkout's layout.
The following table gives the command that builds each layout and its
sign-off, and the RTL that each carries.

======================  =======================================  ================================  =================================
Part                    Layout and views                         Sign-off                          RTL
======================  =======================================  ================================  =================================
1.188 GHz, release 1.6  ``make layout handoff``                  ``make signoff``                  release 1.4's, this tree
two-lane derivative     ``make LEVEL=ame_2lane layout handoff``  ``make LEVEL=ame_2lane signoff``  release 1.4's, two lanes, c9154f5
1.25 GHz grade          ``make GRADE=1250 layout handoff``       ``make GRADE=1250 signoff``       release 1.2's, 997ada4
release 1.4             ``make release-1.4``                     in its checkout                   release 1.4's, b1e6a65
release 1.2             ``make release-1.2``                     in its checkout                   release 1.2's, 54798fc
======================  =======================================  ================================  =================================
