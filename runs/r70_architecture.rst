..
   ==========================================================================
   r70_architecture.rst : R70, the four changes of release 1.7 measured
   ==========================================================================

==================================================
R70: the architecture changes of release 1.7
==================================================

1. Summary
==========

The four candidates chosen in R69 were written as RTL changes, each with
its specification text, gating rules and planted faults, and measured by
a synthesis of the whole design against release 1.6's (R65 commit
5d7c7d4, 9,108.6 um2 in 60,230 cells). Merged, they synthesized to
7,976.1 um2 in 52,736 cells, 12.4% less, and the first layout of the
merged design routed to 9,567.6 um2, 13.4% under release 1.6 and 897 um2
under the target of 10,470 um2. That netlist gives an outline 2.96%
smaller than release 1.2's slot by the rule of the specification,
section 9, so release 1.7 takes it. Every figure below was read from the
run's own reports; the release layout's sign-off is R71.

2. Each change alone
====================

Each change was synthesized on its own branch from release 1.6's
sources, at the longest search, and compared unit by unit with
``runs/r65_area_synth.rst``. The estimates of R69 are routed figures and
the measurements synthesized ones, so the two are given side by side
only as a guide.

=========================  ============  =========================  =============  ==========  =============
Change                     R69 estimate  Unit, synthesized um2      Flops          Whole       Whole change
                           (routed um2)  (R65 to change)                           design um2  um2
=========================  ============  =========================  =============  ==========  =============
Window read, no hold       -480          826.4 to 413.9 (4 lanes)   11,599 to      8,754.6     -354.0
copy                                                                10,703
Rate, one length a cycle   -225          385.6 to 185.1             556 to 175     8,965.7     -142.9
                                                                    (unit)
Column store rings         -180          4,570.4 to 4,293.0         -24            9,061.8     -46.8
aligned                                  (filters, 4 lanes)
Reference load, one set    -135          214.8 to 94.7              695 to 287     9,016.5     -92.1
                                                                    (unit)
All four merged            -1,020        --                         11,599 to      7,976.1     -1,132.5
                                                                    9,890
=========================  ============  =========================  =============  ==========  =============

The whole design moves less than the changed unit in each branch alone,
because synthesis keeps the build that its own rating prefers and the
untouched units moved by up to 230 um2 between builds. With the column
store alone it kept a build of the medium effort, 230 um2 larger in
units that the change did not touch. The merged design moved more than
the sum of the branches, for the same reason in the other direction.
Every branch passed the locked design bench (16 of 16), the gating
check, the loop check (nine cycles of ten) and the reset check, and each
planted fault of its unit was stopped.

3. Floorplan
============

The merged netlist was placed twice before any detailed route, once in
release 1.2's slot and once in the outline that the rule gives it. The
figures are the flow's own, from the stage reports.

===========================  =================  =================  ====================================
Stage                        Slot 271.35 x      Rule 267.30 x      Note
                             180.90 um          178.20 um
===========================  =================  =================  ====================================
Starting utilization         52.03%             53.65%             the floorplan check asks 53.5 to 54%
                                                                   of a sized outline
Placement, setup             +27.7 ps           -85.0 ps           two endpoints in lane 3's vector
                                                                   derivation
Clock tree, setup            --                 -49.7 ps, 29       before the repair at global route
                                                failing
Global route, setup, hold    --                 +10.4, +8.3 ps     no overflow
Global route, area           --                 9,469.7 um2
===========================  =================  =================  ====================================

The rule's box is 2.96% smaller than the slot, more than the 2% below
which the slot is kept, so the outline changed. Lane 3's tile of two
upright 84 um macros did not fit under the notch of the smaller box with
the old rule, which set the tile 6 um below the notch; the tile now
stands on the south edge and keeps at least 4.5 um to the notch (5.26 um
here, against 6.88 um in the slot). The pins keep the edges, order,
layers and shapes of release 1.2's abstract and slide along their edges
in proportion, onto the nearest track of their layer. The gap between a
column's two macros is 4.56 um, against 6.72 um in the slot; the placed
layout's congestion map is warmest at those gaps and at the macros' pin
edges, and global routing had no overflow.

4. The first layout
===================

The layout of commit 5a2211b's flow on the merged RTL (the sources of
the release, e38af2b, but for views and configuration) gave the
following figures. The sign-off timing and electrical groups ran on it
(``--only slack,electrical``).

=================================  ======================  ======================
Figure                             Release 1.6 (R65)       This layout
=================================  ======================  ======================
Routed standard cells, um2         11,042.1                9,567.6
Routed cells                       71,442                  61,787
Flow's setup, hold at the end      --                      +2.3, +9.7 ps
Sign-off setup, hold               +9.0, +7.0 ps           +8.2, +9.6 ps
SLVT share                         30.7%                   31.5% (flow)
Flops                              11,599                  9,890
Hold buffers, um2                  281.3                   203.3
Clock tree, um2                    180.9                   162.5
Repair buffers, um2                417.2                   346.7
=================================  ======================  ======================

``make check-faults`` on this layout stopped on every planted fault, the
new ones of release 1.7 among them.

5. Not checked here
===================

Power, drop, equivalence, DRC and LVS of the layout, the mutants of a new
draw and the two-lane level of this RTL were not run in R70. The first
five are in R71. The two-lane derivative is made from release 1.5's
commit, so this RTL was not simulated at two lanes.
