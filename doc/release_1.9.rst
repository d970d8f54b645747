..
   ==========================================================================
   release_1.9.rst : release 1.9 of Moulins-AME
   ==========================================================================

==========================
Moulins-AME, release 1.9
==========================

1. Release
==========

Release 1.9 repairs the register block's crossing between ``hclk`` and
``clk`` and lays every part out again with it: the 1.188 GHz part and the
1.25 GHz grade on one layout, as in release 1.8, and the two-lane
derivative in release 1.5's outline. Function, ports, descriptor and
result packing and the register map are unchanged and bit-exact against
the locked model. Every outline and every signal pin is that of the
release it replaces, and both abstracts are byte-equal to theirs. The
release sources are commit ab62dc3, on which the release bars of all
three ran; its layouts equal those built from ef1500c by the whole runs,
and it differs from that commit by one mended planted fault and the
gating bench's longer sources. The derivative is made from its own
commit 51eeac2, which the tree names.

.. image:: layout.png
   :width: 600
   :alt: Routed layout of release 1.9

Release 1.8's layout (``make release-1.8``) and release 1.5's derivative
(``make release-1.5``) stay buildable, each in a checkout of its commit,
as do releases 1.7, 1.6, 1.4, 1.3 and 1.2.

2. The crossing
===============

The design testbench's compute reset run found two faults when a
compute reset meets a handshake in flight (R85):

- CTRL written 0 halfway through a compute reset: a descriptor was taken
  five ``clk`` cycles after the reset, in both trials at each period. The
  fabric's request stayed pending through the reset, with the CTRL value
  loaded before the write, and the compute domain took it as it left
  reset.
- ILLEGAL_SEEN lost in 9 of 128 compute resets swept over the 16 ns after
  an illegal result. The event flags were cleared at the take, and a
  compute reset one or two edges later cut the acknowledge to a pulse
  shorter than an ``hclk`` period, which the fabric's synchronizer could
  miss.

The repair is in ``ame_regs`` alone (specification, section 6):

- The fabric holds its request low while it sees the compute domain in
  reset, so the first handshake after a compute reset loads the current
  CTRL.
- Waiting events move into the snapshot as a set under a one-bit tag at a
  take with no set in flight. The set stays in flight until the compute
  end sees the request fall while its acknowledge is high, which happens
  only once the fabric has captured it. A take in flight sends the same
  set and tag again, and the fabric counts only a set whose tag differs
  from the last one captured, so an event is neither lost nor reported
  twice when a compute reset falls between the capture and the end of
  the handshake.

The repair adds four flops (the snapshot's tag, the set in flight, the
compute tag and the fabric's last tag), and the derivative carries the
same file. The interface specification gives the round trip as at most
16 ns, the bounds that follow from it, and the definitions that it
lacked; the design review's section 8 lists the findings of this release
and of the review of the changed plan.

3. Layout
=========

Release 1.8's flow, constraints and settings stay. The part and the grade
are laid out from synthesis on at the grade's 800 ps in release 1.7's
outline and pins. The derivative is laid out from synthesis on with
release 1.5's flow. Its first layout moved 447 pin shapes, since its
flow placed pins from the netlist, so its pins are now copied from
release 1.5's abstract, and sign-off's frozen check holds its ports,
pins and outline to release 1.5's layout, built again by ``make
release-1.5``. The stage figures of the layouts are in the run record.

.. image:: layout_2lane_1.9.png
   :width: 600
   :alt: Routed layout of release 1.9's two-lane derivative

4. Targets
==========

The following table gives each target of the three configurations, from
the whole runs R87 (part), R88 (grade) and R89 (derivative).

=============================  ==========================  ======================  ======================  ======================
Target                         Limit                       Part, 842 ps (R87)      Grade, 800 ps (R88)     Derivative (R89)
=============================  ==========================  ======================  ======================  ======================
Setup, both modes, SS/TT/FF    at least 0                  +58.9 ps                +16.9 ps                +22.9 ps
Hold, FF                       at least 0                  +7.2 ps                 +7.2 ps                 +5.0 ps
Port budgets, port skew        the specification's         pass                    pass                    pass
Clock skew, own script         at most 80 ps               clk 31.0, hclk 4.9      the same tree           clk 30.1, hclk 8.0
Routed standard-cell area      at most 10,470 um2 (part)   9,794.3 um2             9,794.3 um2             6,551.6 um2
Logic power, workload          at most 26.80 mW (part)     23.83 mW                23.70 mW                14.96 mW
Total power, workload          99.15 mW part, 105.8 grade  97.13 mW                98.49 mW                54.80 mW
SLVT share                     at most 35%                 31.7%                   31.7%                   32.6%
Static drop VDD / VSS          at most 3%                  2.39 / 2.29%            2.43 / 2.33%            2.32 / 2.36%
Step, loop                     176 and 10 cycles           166, 9                  166, 9                  155 scaled, 9
Scan chains                    16, every register          16, 9,894 flops         the same                16
Spares                         1%, within 40 um            640 in 40, 29.3 um      the same                448 in 28, 33.1 um
Equivalence, LVS, routing      clean                       pass                    pass                    pass
Mutants, whole run             85% of 30, 70% of 20        30/30, 17/20            28/30, 20/20            29/30, 19/20
Mutants, release bars          the same, design bench      29/30, 19/20 (R90)      29/30, 19/20 (R91)      28/30, 17/20 (R92)
Sign-off                       SIGNOFF PASS                FAIL on a planted       PASS; bars PASS (R91)   PASS; bars PASS (R92)
                                                           fault; bars PASS (R90)
=============================  ==========================  ======================  ======================  ======================

Against release 1.8 (R80, R81): setup +58.9 ps against +52.0 at 842 ps
and +16.9 against +10.0 at 800 ps, hold +7.2 against +5.6 ps, area
9,794.3 against 9,796.5 um2, logic power 23.83 against 23.73 mW. The
static drop rose from 1.93 to 2.39% on VDD, worst at a clock buffer near
the die's top edge (137.7, 174.7 um). The derivative against release 1.5
(R57): setup
+22.9 against +24.1 ps, hold +5.0 against +8.1 ps, area 6,551.6 against
6,584.6 um2, power 54.80 against 54.88 mW. The mutation draws of the
whole runs (187, 188, 189) are new; the release bars draw the default
set.

5. Runs
=======

- R85, the locked design bench's ``rst_compute`` run on release 1.8's
  RTL: 11 errors at each period.
- R86, the layouts in the work tree, with sign-off's slack and power
  groups in each configuration and the derivative's frozen check.
- On clean clones with nothing built beforehand: R87, ``make signoff
  SIGNOFF_JOBS=6 SIGNOFF_ARGS="--record --seed 187"
  SIGNOFF_OUT=build/signoff/r87`` on ef1500c, SIGNOFF FAIL on one planted
  fault that the repair had made harmless, every other group and every
  own check passing; R88, the same with ``GRADE=1250`` and seed 188,
  SIGNOFF PASS ame_1250, 30 passed, every own check passing; R89, ``make
  LEVEL=ame_2lane signoff`` with seed 189 on a0203b2 (ef1500c with
  documents), SIGNOFF PASS ame_2lane, 31 passed, every own check
  passing.
- R90 to R92, the release bars, ``signoff run signoff/ame.toml
  --release`` (and ``ame_1250.toml``, ``ame_2lane.toml``) in the same
  clones moved to commit ab62dc3: all three SIGNOFF PASS, 32 passed. The
  default draw caught 29 of 30 and 19 of 20 in the part and the grade,
  with release 1.7's two survivors, and 28 of 30 and 17 of 20 in the
  derivative, as in release 1.5 (R59).
- R93, the DRC draws of the release GDS and their union (``make
  drc-union``, ``runs/r93_drc_windows.txt``): 11 draws of the part's GDS,
  all clean (the whole runs' draws 187 and 188, the default draw and
  eight draws of ``--only drc`` with seeds 401 to 408), cover 242 of the
  406 windows that hold layout, 59.6%; three draws of the derivative
  (189, the default and 501) cover 106 of 246, 43.1%
  (``runs/r93_drc_windows_2lane.txt``).

The record is ``runs/r85_release_1_9.rst``.

6. What was checked
===================

- Every sign-off check of the three configurations, whole (R87 to R89)
  and with the release bars (R90 to R92), and the project's own checks
  in each run of ``make signoff``.
- The two faults on release 1.8's RTL (R85), and the repaired RTL in
  every design bench run at 842 and 800 ps with four lanes and at two
  lanes.
- The crossing alone, by its own bench at both periods: CTRL across
  compute and fabric resets, each error event counted across compute
  resets at every point of the handshake and across fabric resets, and
  the age of a register read; with five planted faults.
- Each survivor of draws 187 to 189: stopped by the gating bench, by a
  new test and planted fault, or by a written argument checked with a
  probe of the gating bench (187/103, 189/94).
- ``make release-1.5`` and ``make release-1.8`` rebuilt release 1.5's
  derivative and release 1.8's layout, DEFs byte-equal to R57's and
  R80's; the derivative's abstract is byte-equal to release 1.5's and
  the part's to release 1.8's.
- CI on a clean clone of 83bb647 with an empty HOME, alone on an idle
  machine: 30 of 30 steps in 18 min 52 s (and in 21 min 43 s on 41c8c87,
  beside the derivative's release run).

7. What was not checked
=======================

- DRC windows never drawn on the release layouts: 164 of the part's 406
  and 140 of the derivative's 246, listed in ``runs/r93_drc_windows.txt`` and
  ``runs/r93_drc_windows_2lane.txt``.
- Survivors 187/103 and 189/94 are argued, not tested, and the register
  port's hold count survivors of release 1.8 stay argued.
- The crossing bench stops the fault of survivor 189/26 in 5 of 48
  fabric resets at 842 ps, since the specification bounds the delay at
  one round trip and the fault's delay lies just under and over it.
- A synchronizer's first stage that resolves late can lengthen a round
  trip beyond 16 ns (design review, finding 56); no bench models
  metastability.
- Hold at FF is +7.2 ps on the part and +5.0 ps on the derivative, at the
  flow's own margins.
- The gating bench's internal rules and forced stalls do not bind in
  sign-off's flattened mutation design (``signoff/pending``, a ``tool:``
  row); ``make gating-check`` stands in.
- Sign-off's RTL comparison rests 689 of 9,894 registers, in the filters'
  arithmetic, on random runs; the project's own equivalence check proves
  the routed netlist equal to the RTL.
- This tree's RTL at two lanes beyond its register block, glitch power,
  timing with macro views other than typical, the spares in use, and
  scan patterns of the new layouts.
- The hand-off GDS, netlist and SPEF are not committed; they are built
  and checked by ``make handoff`` and ``make handoff-check``.

8. Building each part
=====================

The one layout of the part and the grade is made from the current tree;
``GRADE=1250`` names the grade's configuration of it. The derivative is
made in a checkout of commit 51eeac2 in ``build/derivative/``; sign-off
of the derivative runs from the current tree against its checkout's
layout. The following table gives the command that builds each layout
and its sign-off, and the RTL that each carries.

=========================  =======================================  ================================  =================================
Part                       Layout and views                         Sign-off                          RTL
=========================  =======================================  ================================  =================================
1.188 GHz, release 1.9     ``make layout handoff``                  ``make signoff``                  release 1.9's, this tree
1.25 GHz, release 1.9      the same                                 ``make GRADE=1250 signoff``       release 1.9's, this tree
two-lane derivative, 1.9   ``make LEVEL=ame_2lane layout handoff``  ``make LEVEL=ame_2lane signoff``  release 1.5's with 1.9's
                                                                                                      register block, 51eeac2
release 1.8                ``make release-1.8``                     in its checkout                   release 1.7's, 9e889cd
release 1.7                ``make release-1.7``                     in its checkout                   release 1.7's, c1f8492
release 1.6                ``make release-1.6``                     in its checkout                   release 1.4's, 5d7c7d4
release 1.5 (derivative)   ``make release-1.5``                     in its checkout                   release 1.4's, two lanes, c9154f5
release 1.4                ``make release-1.4``                     in its checkout                   release 1.4's, b1e6a65
release 1.3 (grade)        ``make release-1.3``                     in its checkout (``GRADE=1250``)  release 1.2's, 997ada4
release 1.2                ``make release-1.2``                     in its checkout                   release 1.2's, 54798fc
=========================  =======================================  ================================  =================================

The hand-off GDS, netlist and SPEF are build products of ``make handoff``
and are not committed; the abstract, the timing views, the SDC of both
modes at both frequencies, the scan chains and the spares are committed
in ``views/`` and, for the derivative, ``views/2lane/``.
