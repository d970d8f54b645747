..
   ==========================================================================
   release_1.8.rst : release 1.8 of Moulins-AME
   ==========================================================================

==========================
Moulins-AME, release 1.8
==========================

1. Release
==========

Release 1.8 closes one layout of release 1.7's RTL at the 1.25 GHz grade's
800 ps and signs it off twice: as the grade with ``signoff/ame_1250.toml``
and as the 1.188 GHz part with ``signoff/ame.toml``. The core's owner
receives one GDS, one cell ``ame``, one abstract and one set of views for
both frequencies, with the constraints of each mode at each frequency.
Function, ports, descriptor and result packing and the register map are
unchanged and bit-exact against the locked model. The outline and pins
are release 1.7's, 267.30 x 178.20 um, and the abstract is byte-equal to
it. The sources are commit 9e889cd.

.. image:: layout_1.8.png
   :width: 600
   :alt: Routed layout of release 1.8

Release 1.7's part (``make release-1.7``, DEF byte-equal to R72's) and
release 1.3's grade (``make release-1.3``, DEF byte-equal to R36's) stay
buildable, each in a checkout of its commit, as do releases 1.6, 1.4 and
1.2 and the two-lane derivative of release 1.5.

2. The gap at 800 ps
====================

Release 1.7's layout, timed by sign-off at the grade's limits (R76),
missed functional setup at SS on 436 of 21,098 endpoints, by up to
26.1 ps and 3,687 ps in all. Every other mode, corner and check passed,
hold at +10.1 ps. The misses were spread over every lane's datapath, in
the following classes (worst slack and total negative slack of the
project's own endpoint table).

==================  ======  =========  ===========
Path class          Missed  Worst ps   TNS ps
==================  ======  =========  ===========
transform               50      -26.0       -425.7
vector derivation      208      -24.8      -2200.4
counters                 7      -24.4       -125.8
horizontal filter       74      -22.7       -627.5
rate                     7      -16.3        -48.4
vertical filter         72      -15.2       -426.5
compare and loop        41       -7.6       -115.5
==================  ======  =========  ===========

Ports (+0.5 ps), clock gate enables (+6.2 ps) and the macro reads
(+11.2 ps) met. Each failing path carried 730 to 780 ps of data, built at
842 ps with nothing to spare, and lost 25 to 60 ps to the launch and
capture clocks (OCV on about 255 ps of insertion, less 10 ps of common
path, and the branches' skew). No class asked for an RTL change, so the
RTL stays release 1.7's. The fix was the flow's target period, 800 ps in
synthesis and every repair, estimated from release 1.3's grade against
release 1.2's part at +200 um2, +2.1 points of SLVT and +0.5 mW of logic
power at 842 ps.

3. Layout
=========

Release 1.7's flow stays: the shift chains ordered by clock gate, hold
repair with the delay cells, the threshold recovery to 32% SLVT, the
spares, the lanes' shared channel and the hub strip. Two changes were
made (R77):

- Synthesis and the layout take the grade's constraints. Synthesis at
  800 ps with the default price on leakage put 37.7% of the cells on
  SLVT, over the specification's 35%; at a price of 0.10 it gave 23.4%,
  6.5% fewer cells and 1.5% less area at the same estimate of the clock,
  and the repair spends SLVT where the paths need it.
- The outline is kept by its height. The netlist at 800 ps asks the rule
  of the specification, section 9, for a box of 268.11 x 178.74 um, 0.6%
  larger than release 1.7's, under the 2% at which an outline is sized
  again. It starts at 54.12% of the L in release 1.7's outline
  (specification: 54%).

The attempts are listed in the following table.

=========  ==============================  ===========  =====  ========  ========  =========  =========
Attempt    Change                          Area um2     SLVT   Setup     Setup     Logic mW   Total mW
                                                               800 ps    842 ps    842 ps     842/800
=========  ==============================  ===========  =====  ========  ========  =========  =========
R72        release 1.7, 842 ps             9,573.1      31.5%  -26.1     +15.9     23.42      96.74/--
1          800 ps, rule's outline          9,711.6      31.7%  +9.6 (f)  --        --         --
2          800 ps, release 1.7's outline   9,796.5      31.7%  +10.0     +52.0     23.73      97.08/98.42
=========  ==============================  ===========  =====  ========  ========  =========  =========

(f) is the flow's own slack after routing; the other slacks are
sign-off's. Attempt 1 was not timed at 842 ps or measured for power,
since its outline was not the one that release 1.8 keeps. Attempt 2 met
every target of both configurations, so it is the release layout.

4. Targets
==========

The following table gives each target of both configurations on the
release layout, from the whole runs R80 (part) and R81 (grade).

=============================  ==========================  ==========================  ==========================
Target                         Limit                       Part, 842 ps (R80)          Grade, 800 ps (R81)
=============================  ==========================  ==========================  ==========================
Setup, both modes, SS/TT/FF    at least 0                  +52.0 ps                    +10.0 ps
Hold, FF                       at least 0                  +5.6 ps                     +5.6 ps
Port budgets, port skew        the specification's         pass                        pass
Clock skew, own script         at most 80 ps               clk 29.5 ps, hclk 7.3 ps    the same tree
Routed standard-cell area      at most 10,470 um2 (part)   9,796.5 um2                 9,796.5 um2
Logic power, workload          at most 26.80 mW (part)     23.73 mW                    23.59 mW
Total power, workload          99.15 mW part, 105.8 grade  97.08 mW                    98.42 mW
SLVT share                     at most 35%                 31.7%                       31.7%
Static drop VDD / VSS          at most 3%                  1.93 / 2.23%                1.97 / 2.28%
Die                            at most 49,100 um2          47,632.9 um2                47,632.9 um2
Step, loop                     176 and 10 cycles           166, 9                      166, 9
Scan chains                    16, every register          16, 9,890 flops             the same
Spares                         1%, within 40 um            640 in 40, 29.4 um          the same
Equivalence, LVS, routing      clean                       pass                        pass
Mutants                        85% of 30, 70% of 20        29/30, 18/20 (draw 182)     30/30, 19/20 (draw 183)
Sign-off                       SIGNOFF PASS                PASS; bars PASS (R82)            PASS; bars PASS (R83)
=============================  ==========================  ==========================  ==========================

Release 1.7's part had 9,573.1 um2, 31.5% SLVT, 23.42 mW of logic and
96.74 mW in all at +15.9 ps (R72); release 1.3's grade had 10,800.9 um2
and 105.78 mW at +20.4 ps (R36). The logic power at 800 ps is the power
less the macros' power; the part's configuration holds the logic power
as a goal and the grade's the total power.

5. Runs
=======

- R76, release 1.7's layout at 800 ps: ``signoff run
  signoff/ame_1250.toml --only timing`` on R72's clean clone, SIGNOFF
  FAIL on functional setup at SS alone (``runs/r76_gap_800.rst``).
- R77, the attempts in the work tree, with sign-off's slack and power
  groups in each configuration on attempt 2.
- R78, the part's first whole run on a clean clone of 1b4de3b: SIGNOFF
  PASS and every own check; draw 180's two survivors led to the gating
  bench's write pin rule. R79, the grade's first whole run there,
  stopped in the flow on a full disk.
- On clean clones of commit 9e889cd, with nothing built beforehand:
  R80, ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --seed 182"
  SIGNOFF_OUT=build/signoff/r80``, SIGNOFF PASS ame, 31 passed, and
  every own check passed; R81, ``make signoff GRADE=1250 ...  --seed 183
  ... SIGNOFF_OUT=build/signoff/r81``, SIGNOFF PASS ame_1250, 31 passed,
  and every own check passed.
- R82 and R83, the release bars: ``signoff run signoff/ame.toml
  --release -j 6 --out build/signoff/r82`` and the same with
  ``signoff/ame_1250.toml`` into ``r83``: both SIGNOFF PASS, 32 passed;
  the default draw caught 29 of 30 and 19 of 20 in each, with release
  1.7's two survivors (the compare unit's cost gate, argued equivalent,
  and lane 3's pulse gate, the planted ``pulse_shift_idle``).
- R84, the DRC draws of the release GDS and their union (``make
  drc-union``, ``runs/r84_drc_windows.txt``): 22 draws, all clean (the
  whole runs' draws 180, 182 and 183, the default draw and 18 draws of
  ``--only drc`` with seeds 301 to 321), cover 289 of the 406 windows
  that hold layout, 71.2%.

The records are ``runs/r76_gap_800.rst`` and ``runs/r77_release_1_8.rst``.

6. What was checked
===================

- Every sign-off check of the release layout in both configurations,
  whole (R80, R81) and with the release bars (R82, R83), and the
  project's own checks in both runs of ``make signoff``: the area
  table's total equal to sign-off's cell area, the power table, clock
  skew, spares, SLVT share, floorplan, scan shift, reset, loop, gating
  and planted faults, and the hand-off views against the routed
  database with each configuration's constraints.
- The gap at 800 ps by class and unit before any change (R76), and each
  attempt's stage figures (R77).
- Each survivor of the four new draws: answered by a new gating bench
  rule and planted fault (180/4), by the existing gating check (182/100,
  182/107), or by a written argument checked by directed simulations
  outside the repository (180/23, 182/29, 183/92).
- ``make release-1.7`` and ``make release-1.3`` rebuilt their DEFs
  byte-equal to R72's and R36's from fresh checkouts.
- CI on a clean clone of e4aa577 with an empty HOME, alone on an idle
  machine: 29 of 29 steps in 11 min 56 s (the part, the grade's
  configuration and the derivative side by side; release 1.7's CI had
  32 steps with release 1.3's grade in its checkout).

7. What was not checked
=======================

- DRC windows never drawn on the release layout: 117 of 406, listed in
  ``runs/r84_drc_windows.txt``.
- The register port's hold count survivors (182/29, 183/92) change
  ``hreadyout`` only inside the fabric reset, after transfers that the
  interface does not allow there; no test holds that behaviour, and the
  reset synchronizer's metastability was reasoned, not simulated.
- Hold at FF is +5.6 ps, against release 1.7's +10.1: the flow repairs
  to its own 5 ps margins.
- The gating bench's internal rules and forced stalls do not bind in
  sign-off's flattened mutation design (``signoff/pending``, a ``tool:``
  row); ``make gating-check`` stands in.
- Sign-off's RTL comparison rests 690 of 31,039 compare points, in the
  filters' arithmetic, on random runs; the project's own equivalence
  check proves the routed netlist equal to the RTL.
- This RTL at two lanes, glitch power, timing with macro views other
  than typical, the spares in use, and scan patterns of the new layout.
- The hand-off GDS, netlist and SPEF are not committed; they are built
  and checked by ``make handoff`` and ``make handoff-check``.
- The derivative was not run again, since no input of its build
  changed.

8. Building each part
=====================

The one layout is made from the current tree; ``GRADE=1250`` names the
grade's configuration of it. The derivative is made in a checkout of
commit c9154f5 in ``build/release-1.5/``; sign-off of the derivative runs
from the current tree against its checkout's layout. The following table
gives the command that builds each layout and its sign-off, and the RTL
that each carries.

=========================  =======================================  ================================  =================================
Part                       Layout and views                         Sign-off                          RTL
=========================  =======================================  ================================  =================================
1.188 GHz, release 1.8     ``make layout handoff``                  ``make signoff``                  release 1.7's, this tree
1.25 GHz, release 1.8      the same                                 ``make GRADE=1250 signoff``       release 1.7's, this tree
two-lane derivative        ``make LEVEL=ame_2lane layout handoff``  ``make LEVEL=ame_2lane signoff``  release 1.4's, two lanes, c9154f5
release 1.7                ``make release-1.7``                     in its checkout                   release 1.7's, c1f8492
release 1.6                ``make release-1.6``                     in its checkout                   release 1.4's, 5d7c7d4
release 1.4                ``make release-1.4``                     in its checkout                   release 1.4's, b1e6a65
release 1.3 (grade)        ``make release-1.3``                     in its checkout (``GRADE=1250``)  release 1.2's, 997ada4
release 1.2                ``make release-1.2``                     in its checkout                   release 1.2's, 54798fc
=========================  =======================================  ================================  =================================

The hand-off GDS, netlist and SPEF are build products of ``make handoff``
(110 MB, 15 MB and 104 MB a corner) and are not committed; the abstract,
the timing views, the SDC of both modes at both frequencies, the scan
chains and the spares are committed in ``views/``.
