..
   ==========================================================================
   release_1.7.rst : release 1.7 of Moulins-AME
   ==========================================================================

==========================
Moulins-AME, release 1.7
==========================

1. Release
==========

Release 1.7 is a new layout of the 1.188 GHz part with four units
changed for area. Its routed standard-cell area is 9,573.1 um2, 17.7%
under release 1.4's 11,634.7 um2 and 13.3% under release 1.6's 11,042.1
um2 (R72), so the goal of at most 10,470 um2 (specification, section 14)
is met. Logic power on the workload fell from 25.05 to 23.15 mW and total
power from 98.36 to 96.48 mW. Function, ports, descriptor and result
packing and the register map are unchanged and bit-exact against the
locked model. The netlist sizes a 2.96% smaller outline by the rule of
the specification, section 9, so the part leaves release 1.2's slot for
an L of 267.30 x 178.20 um, with its pins in release 1.2's edges and
order. Its sources are commit c1f8492.

.. image:: layout_1.7.png
   :width: 600
   :alt: Routed layout of release 1.7

Release 1.6 stays buildable: ``make release-1.6`` builds it from commit
5d7c7d4 in ``build/release-1.6/``, its DEF byte-equal to R65's (SHA-256
d9c43d9d). Release 1.4 (``make release-1.4``), release 1.2 (``make
release-1.2``), the 1.25 GHz grade (``make GRADE=1250``, commit 997ada4)
and the two-lane derivative (``make LEVEL=ame_2lane``, commit c9154f5)
are made as before, each in a checkout of its own commit.

2. The change
=============

Release 1.6's flow attempts left the flops (38% of the area) and the
filters (43%) as release 1.4 built them. Release 1.7 changes the RTL
where that area lay. The candidates were estimated in R69 before any RTL
was written, and four were taken.

=============================  ===================================================  =========  ===========
Change                         What goes                                            R69 est.   Measured
                                                                                    (routed)   (R72 vs
                                                                                               R65)
=============================  ===================================================  =========  ===========
Window read (section 4)        960 hold flops for the first stalled cycle, their    -480       -511
                               multiplexers and gates; in a stall each window
                               macro reads its last address again from a 17-flop
                               copy a lane
Rate (section 3.4)             ten subtractors and length encoders and six stages   -225       -231
                               of registers; one length a cycle in a 24-cycle
                               schedule
Column store (section 5)       nine- and five-way read selects and their pointers;  -180       -342
                               rings aligned to the subblock, four-way selects
Reference load (section 4)     three of four write register sets (408 flops)        -135       -150
Flow-added cells               repair, hold and clock tree buffers and spares       --         -282
                               that follow the smaller netlist
=============================  ===================================================  =========  ===========

The measured column compares the routed area tables by unit of R72
(``runs/r72_area_routed.rst``) and R65; the window read counts its
address copy. The other units together grew by 46 um2, most of it in the
vector derivation. Candidates not taken, with their reasons, are in R69: a
shared vector derivation, which would add a loop edge; widths, of which
none exceeded its range; and the lanes' control registers.

The changed specification was reviewed alone, by cases of a stall in
each cycle of the changed pipelines, resets, scan shift, the loop and the
budgets. Its eleven findings (design review, section 6, findings 28 to
38) were all faults of the text, each fixed in the specification and
covered by a run; none needed an RTL change. Each changed or new clock
gate is held by the gating bench to its rule, with a planted fault for
each rule. The project's own tests (the design bench stays locked) force
a stall of one cycle, a stall of 40 cycles, a stall across a compute
reset and a stall in the first cycle after each reset into running jobs,
and compare the results with the model.

3. Layout
=========

Release 1.6's flow stays: shift chains ordered by clock gate, hold
repaired with the kit's delay cells, and the threshold recovery. The
merged netlist was judged at placement and global route in both outlines
(R70). Release 1.2's slot left the netlist at 52.03% and the rule's box
starts it at 53.65%, where the floorplan check asks 53.5 to 54%. The
rule's box is 2.96% smaller than the slot, beyond the 2% below which the
slot is kept, so the outline changed. In it, lane 3's tile of upright
84 um macros stands on the south edge, 5.26 um below the notch (6.88 um
in the slot), and the pins slide along their edges in proportion, onto
the nearest track of their layer. The first layout in that outline met
every sign-off check but the project's floorplan check (R71): the
control hub's middle lay 0.1 um east of its strip, which the smaller box
had narrowed. Holding the hub to the strip by a placement region
overflowed global routing at the gap between lane 0's macros, so lanes 0
and 1 now share a 46 um channel (24 um a lane before) and the strip has
the slot's width again; the timing-driven placement also leaves the scan
enable's port net to the repair stage. The release layout routed
globally without overflow and met sign-off's timing at +15.9 ps of setup
and +10.1 ps of hold (R72).

The following table gives the routed area by class of cell against
release 1.6's, from ``make area-table``.

=======================  ===========  ===========  ==========
Class                    R65 um2      R72 um2      Change
=======================  ===========  ===========  ==========
Flops                    4,230.2      3,607.9      -622.3
Clock gates              52.5         49.6         -2.9
Logic                    5,493.5      4,931.2      -562.3
Logic rebuilt by repair  285.3        121.9        -163.4
Repair buffers           417.2        387.0        -30.2
Hold buffers             281.3        225.1        -56.2
Clock tree               180.9        164.8        -16.1
Spares and ties          101.1        85.5         -15.6
Total                    11,042.1     9,573.1      -1,469.0
=======================  ===========  ===========  ==========

The synthesized netlist took 7,976.1 um2 in 52,736 cells (release 1.6:
9,108.6 um2 in 60,230), and the routed layout 9,573.1 um2 in 62,140 cells
(71,442). The tables by unit are ``runs/r72_area_synth.rst`` and
``runs/r72_area_routed.rst``.

4. Runs
=======

On a clean clone of commit c1f8492, with nothing built beforehand:

- R72, the part: ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record
  --seed 171" SIGNOFF_OUT=build/signoff/r72``: SIGNOFF PASS, 31 passed;
  setup +15.9 ps, hold +10.1 ps, 96.74 mW with 23.42 mW of logic, drop
  2.18% and 2.17%, mutants of draw 171 30 of 30 and 20 of 20; every own
  check passed.
- R73, the release bars: ``signoff run signoff/ame.toml --release -j 8
  --out build/signoff/r73``: SIGNOFF PASS, 32 passed, record 19 of
  19, mutants of the default draw 29 of 30 and 19 of 20.
- R74, DRC draws of the release layout and their union (``make
  drc-union``, ``runs/r74_drc_windows.txt``): 23 draws, all clean, cover
  285 of the 406 windows that hold layout, 70.2%.

R71, the first whole run on commit 5cce472, failed on the floorplan
check alone (section 3). R75 answered draw 171's two survivors before
R72 by jobs of the gating bench. The records are
``runs/r69_area_candidates.rst``, ``runs/r70_architecture.rst``,
``runs/r72_release_1_7.rst`` and ``runs/r75_survivors.rst``.

5. What was checked
===================

- Every sign-off check of the release layout, whole (R72) and with the
  release bars (R73), and the project's own checks in ``make signoff``:
  the area table's total equal to sign-off's cell area, the power table,
  clock skew, spares, SLVT share, floorplan, scan shift, reset, loop,
  gating and planted faults, and the hand-off views against the routed
  database.
- Each change alone: the locked design bench, the gating, loop and reset
  checks, the planted faults of its unit and a synthesis (R70); the
  merged design with every planted fault of ``make check-faults``.
- Stalls of one and forty cycles, a stall across a compute reset and a
  stall in the first cycle after each reset, forced into running jobs
  and judged against the model (``make gating-check``).
- The review of the changed specification and the cover of each finding
  (design review, section 6).
- Release 1.6's final DEF rebuilt byte-equal by ``make release-1.6``
  from a fresh checkout.
- CI on a clean clone of f979ab2 with an empty HOME, alone on an idle
  machine: 32 of 32 steps in 15 min 30 s (release 1.6: 12 min 3 s; the
  part's bench and planted faults take longer with the new gating jobs).

6. What was not checked
=======================

- DRC windows never drawn on the release layout: 121 of 406, listed in
  ``runs/r74_drc_windows.txt``.
- This RTL at two lanes: the derivative is made from release 1.5's RTL,
  and the serial rate unit's second pass was argued, not simulated.
- The forced stalls bind only where the hierarchy is kept, so in
  sign-off's flattened mutation design the gating bench's internal rules
  do not bind (``signoff/pending``, a ``tool:`` row); its result rule
  does.
- The default draw's survivor in the compare unit's cost gate stays
  argued equivalent (R21, R62); its control survivor 108, lane 3's pulse
  gate held open out of a stall, is the change of the planted
  ``pulse_shift_idle``, which the gating check stops where its rule
  binds (R75).
- Sign-off's RTL comparison proved 9,205 of 9,890 registers and rests
  the other 685, in the filters' arithmetic, on 64 random runs of 20,000
  cycles; the project's own equivalence check proved the routed netlist
  equal to the RTL, and sign-off's ``equiv`` proved it equal to the
  synthesized netlist.
- Glitch power, timing with macro views other than typical, the spares
  in use, and scan patterns of the new layout.
- The derivative and the grade were not run again, since no input of
  their builds changed.

7. Building each part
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
1.188 GHz, release 1.7  ``make layout handoff``                  ``make signoff``                  release 1.7's, this tree
two-lane derivative     ``make LEVEL=ame_2lane layout handoff``  ``make LEVEL=ame_2lane signoff``  release 1.4's, two lanes, c9154f5
1.25 GHz grade          ``make GRADE=1250 layout handoff``       ``make GRADE=1250 signoff``       release 1.2's, 997ada4
release 1.6             ``make release-1.6``                     in its checkout                   release 1.4's, 5d7c7d4
release 1.4             ``make release-1.4``                     in its checkout                   release 1.4's, b1e6a65
release 1.2             ``make release-1.2``                     in its checkout                   release 1.2's, 54798fc
======================  =======================================  ================================  =================================
