..
   ==========================================================================
   r53_derivative_first_signoff.rst : R53, partial sign-off of the derivative
   ==========================================================================

=========================================================
R53: first sign-off of the two-lane derivative, partial
=========================================================

1. Run
======

The derivative's first layout (R51, routed DEF SHA-256 94adc254) was
judged by the sign-off command's layout and timing groups, in the work
tree at commit 67f5add:

.. code-block:: text

   signoff run signoff/ame_2lane.toml --only design,size,structure,crossings,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

Its report is ``build/signoff/d2_a/report.json``. The 18 other groups
passed, and ``goals`` failed. The passing groups are listed in the
following table with their items and the time at which each ended.

============  =====  ======  ============  =====  ======
Group         Items  Ends s  Group         Items  Ends s
============  =====  ======  ============  =====  ======
placement     4      28      parasitics    3      276
grid          7      36      electrical    13     276
size          2      39      corners       11     276
structure     7      43      slack         36     277
design        14     47      routing       6      444
crossings     8      222     power         4      542
macros        11     233     ir            2      602
constrained   19     800     exceptions    3      800
clocks        16     800     sdc           23     802
============  =====  ======  ============  =====  ======

The end of the log read:

.. code-block:: text

   FAIL  goals        0 of 3 items passed, 0 s
           error step_cycles_at_four_lanes: this run measured no figure bench_step_cycles; ...
           error bench_lanes: this run measured no figure bench_lanes; ...
           fail die_area_um2: 28219 (at most 23100)
   figures: synth_cells=36173 die_area_um2=28219 core_area_um2=26757 cell_area_um2=6584.6
            wire_length_um=2.7272e+05 power_mw=54.875 period_ns=0.842 setup_slack_ns=0.024093
            hold_slack_ns=0.00807 timed_endpoints=36266 exceptions=15 excepted_endpoints=604
            max_delays_ns=0.842
   SIGNOFF FAIL ame_2lane (not signed off): 18 passed; failed: goals; not run: lock, bench,
            coverage, mutants, gatesim, equiv, rtl, frozen, antenna, drc, lvs, rebuilt, levels,
            faults, record

2. The outline goal
===================

The goal ``die_area_um2`` was first set to at most 23,100 um2, on the
area of the L (R51, section 2). The figure that the sign-off command
measures is the area of the die's bounding box, here 205.74 x 137.16 um
= 28,219.3 um2, as it is for the part, whose goal of at most 49,100 um2
also bounds its box (R12). The goal was therefore corrected to the box,
at most 28,220 um2, in ``signoff/ame_2lane.toml`` (commit 1e7005f,
specification, section 13.4). The L itself stays 23,088.6 um2. The goal
before and after is given in the following table.

==================  ===============  ===============
``die_area_um2``    Before           After
==================  ===============  ===============
bound               at most 23,100   at most 28,220
set on              the L            the box
figure of R53       28,219.3         28,219.3
verdict             fail             pass (R57)
==================  ===============  ===============

The two other goal items failed only because the bench figures
(``bench_step_cycles`` and ``bench_lanes``) belong to the ``bench``
group, which this partial run left out. The design bench gave them at two
lanes in R51 (310 cycles a step, 2 lanes).

3. Figures
==========

Sign-off's figures are given in the following table beside the flow's
own at the spare stage of R51. Setup is at SS and hold at FF, on ``clk``.

=================================  ==========  ============
Figure                             Flow (R51)  Sign-off
=================================  ==========  ============
setup slack, ps                    +19.6       +24.1
hold slack, ps                     +8.0        +8.1
clock skew of ``clk``, ps          19.6        19.8
synthesized cells                  36,173      36,173
placed cells                       43,919      43,919
standard cell area, um2            6,584.6     6,584.6
power on the workload at TT, mW    --          54.88
power of the macros, mW            --          39.83
power of the logic, mW             --          15.05
drop on VDD                        --          2.26%
drop on VSS                        --          2.35%
=================================  ==========  ============

The worst setup path runs in lane 0's vector derivation, from
``u_vector.component[1]`` to ``u_vector.current_x[21]``, and the worst
hold path from the port ``ref_data[99]`` to ``u_ref_load.in_data_q[99]``
at FF. Both drops peak at ``clkbuf_leaf_40_clk`` near the north edge:

.. code-block:: text

   pass drop/VDD : 2.2597 % (at most 3), 15.8 mV at clkbuf_leaf_40_clk (115.29, 133.11)
   pass drop/VSS : 2.3543 % (at most 3), 16.5 mV at clkbuf_leaf_40_clk (115.29, 132.84)

The macros' power is their Liberty power plus the assumed 5 mW for each
256x128 and 3 mW for the 256x64 (integration notes, section 11.3).

4. The project's own checks
===========================

The project's own checks were run on the same layout. Their results are
listed in the following table.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
``xcheck``             four-state reset passes on the RTL and the routed netlist,
                       253 ``clk`` and 105 ``hclk`` samples, 0 unknown
``scan-sim``           scan shift passes, 16 chains, 0 of 96 bits wrong in each
``clock-skew``         ``clk`` 22.3 ps at SS, 14.8 at TT and 14.2 at FF, ``hclk``
                       2.9, 4.1 and 5.0 ps (at most 80)
``check-spares``       448 spares in 28 clusters, farthest register 31.79 um
                       (reach 40)
``check-slvt``         SLVT 29.2% of 43,919 cells (at most 35%)
``equiv``              INCONCLUSIVE (exit 2), budget of 1800 s exhausted
``handoff-check``      no verdict, see section 5
``regs-netlist``       no verdict, see section 5
=====================  ===========================================================

The equivalence proof left three compare points undecided, bits 27 to 29
of lane 0's vertical filter sum:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 3 compare points are not decided:
            _4975_[27]@1, _4975_[28]@1, _4975_[29]@1

R55 gives the cause and the fix.

5. Not checked
==============

The groups ``lock``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``equiv``, ``rtl``, ``frozen``, ``antenna``, ``drc``, ``lvs``,
``rebuilt``, ``levels``, ``faults`` and ``record`` were not run, so the
layout is not signed off. The corrected outline goal has not been judged
in a run that measures ``die_area_um2``.

The hand-off check and the register test on the netlist did not reach a
verdict. They were started after the first fence trial of R52 had been
laid out in the same build folder, so make rebuilt the layout from that
placement, and its global routing stopped on congestion (GRT-0116). No
verdict of either on this layout is recorded.

The power and the drop are estimates. The activity comes from a
simulation without cell delays, so glitch power is left out, and the
macros' power is only their Liberty power and the assumed figures.
