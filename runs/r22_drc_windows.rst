..
   ==========================================================================
   r22_drc_windows.rst : R22, the union of the DRC windows of release 1.1
   ==========================================================================

=====================================
R22: DRC windows of the 1.1 layout
=====================================

1. Windows and draws
====================

The sign-off command cuts the die's bounding box into a grid of 28 x 19
windows of 9.691 x 9.521 um (532 in all) and runs the deck on 107 of
them a run, each cut with every shape within 0.6 um of the window and
the tap whose placement origin lies nearest the window's centre. ``--seed``
draws another sample. 444 windows overlap the L and hold layout, and 88
lie wholly in the notch. ``scripts/drc_windows.py`` (``make drc-union``)
places each drawn window on the grid from its content, checks that the
deck finished in it and that the run passed with no judged marker, and
gives the share of the layout windows drawn so far and the windows never
drawn. It fails on a missing run, a window that fits no grid window or
more than one, an unfinished deck log or a judged marker. On a copy of
one run with one deck log emptied and one window moved by 4 um, and a run
folder that does not exist, it failed as it should:

.. code-block:: text

   3-bad            106      0  42244    0   107   24.1%
                FAIL window5: the deck log does not show the deck finished
                FAIL window9: fits 0 grid windows by content (none)
   missing      FAIL drc11/nothing: no drc folder

Its first version took the tap of a cut as the one whose centre lies
nearest the window, and so could not place three notch windows of draws
9 and 10. The cut takes the tap by its placement origin, which an S or FN
orientation moves to another corner of the cell, and keeps the first of
several at the same distance. The script now does the same and takes
every tap at the least distance as a candidate.

2. Draws on the 1.1 layout
==========================

The draws ran on the layout of R20, whose DEF is byte-equal to that of
R24, each as ``signoff run signoff/ame.toml --only drc --seed N -j 4``
with its own ``--out``, one or two at a time beside the other runs, in
15 to 18 minutes each. Seed 7 is also the draw of R23 and R24. Every draw
passed with no judged marker. The union after each draw is given in the
following table, from ``make drc-union``, whose whole output is
``runs/r22_drc_windows.txt``. The stock markers are those of the rules
that stock blocks break too, which the command does not judge.

=======  =======  ======  ======  ===  =====  =====
Draw     Windows  Judged  Stock   New  Union  Share
=======  =======  ======  ======  ===  =====  =====
default  107      0       43679   106  106    23.9%
7        107      0       43395   51   157    35.4%
8        107      0       45397   34   191    43.0%
9        107      0       44846   20   211    47.5%
10       107      0       43323   18   229    51.6%
11       107      0       42736   14   243    54.7%
12       107      0       43520   10   253    57.0%
13       107      0       43389   10   263    59.2%
14       107      0       41677   11   274    61.7%
15       107      0       43381   3    277    62.4%
16       107      0       43223   4    281    63.3%
17       107      0       42416   7    288    64.9%
18       107      0       42601   6    294    66.2%
19       107      0       44691   2    296    66.7%
20       107      0       42715   4    300    67.6%
21       107      0       43107   4    304    68.5%
=======  =======  ======  ======  ===  =====  =====

3. Windows never drawn
======================

After the default draw and fifteen seeded ones (7 to 21), 304 of the 444
layout windows (68.5%) have been drawn, all clean. 140 were never drawn,
each listed by index and box in ``runs/r22_drc_windows.txt``. They fall
into three kinds by the cells whose origin lies in them:

- 81 hold no cell at all. They lie over the nine macros, whose layout is
  a black box of LEF pins and obstructions, with the M5 to M9 grid and the
  M6 crossings over them. The draw weights a window by its signal wires,
  so these come up about once in 70 draws each.
- 34 hold only fill and decap cells, at the die's edges, in the gaps
  between stacked macros and beside the notch.
- 25 hold logic, 838 of the 70,890 cells, among them 17 spare cells. The
  largest are windows 408 (126 cells), 99 (95), 296 (93), 298 (90) and 274
  (87).

The last five draws added 2 to 7 windows each, so covering every window
by random draws would take hundreds more runs of 15 minutes. The sign-off
command has no setting that draws chosen windows, and the deck was not
run outside it. The 140 windows stay unchecked, and the README says so.
Every window of release 1.0 that was drawn then was clean too (52% of
the layout windows, over the default draw and draws 2 to 6).
