..
   ==========================================================================
   r63_area_baseline.rst : R63, where release 1.4's area goes
   ==========================================================================

===============================================
R63: standard-cell area of release 1.4, by unit
===============================================

1. The tables
=============

``make area-table`` (``scripts/area_table.py``) sums a DEF or a flat
netlist by unit and by class of cell, with cell sizes from the kit's LEF.
Fill, decap, tap and end cells are left out, as in sign-off's
``cell_area_um2``, and on release 1.4's routed layout (R45, commit
b1e6a65, DEF SHA-256 963a4f6c) the total equals that figure, 11,634.7
um2, to 0.01 um2. The tables are ``runs/r45_area_synth.rst`` (the
synthesized netlist, 9,448.1 um2 in 64,418 cells),
``runs/r45_area_routed.rst`` (the routed layout, 11,634.7 um2 in 77,931
cells) and ``runs/r28_area_routed.rst`` (release 1.2's routed layout,
10,581.5 um2 in 70,890 cells). They were read as follows.

The target of release 1.6 is at most 10,470 um2, 1,165 um2 under release
1.4 and 112 um2 under release 1.2.

2. By class
===========

The routed area of release 1.4 falls into the classes of the following
table, with release 1.2's beside it.

=========================  ==========  ==========  =======  ==============================
Class                      R45 um2     R28 um2     Change   Cells in R45
=========================  ==========  ==========  =======  ==============================
Flops                      4,230.0     4,207.7     +22      11,599 (SDFHx1 after the swap)
Clock gates                52.5        37.8        +15      200
Logic                      5,925.3     5,144.6     +781     51,118
Logic rebuilt by repair    89.8        --          --       782
Repair buffers             386.2       351.2       +35      4,292, port buffers among them
Hold buffers               653.0       602.7       +50      7,921
Clock tree                 190.4       138.5       +52      1,142
Spares and ties            107.7       99.0        +9       877
Total                      11,634.7    10,581.5    +1,053
=========================  ==========  ==========  =======  ==============================

From synthesis to the routed layout the area grew by 2,186.6 um2: the
scan swap adds 0.073 um2 to each of the 11,599 flops (845.6 um2), hold
buffers 653.0, repair 476.0 with the rebuilt logic, the clock tree
190.4 and the spares 103.6, while the synthesized logic shrank by 86.

3. By unit
==========

The four lanes' filters hold 4,912 um2, 42% of the routed area; the
vector derivation 1,290 um2 (11%), the SATD 1,105 (9.5%) and the window
read 987 (8.5%). Against release 1.2 the filters grew by 207 um2 a lane
(826 um2 in all), and every other unit stayed within 7 um2. In the
synthesized netlists the vertical filter's logic is 524 um2 a lane
against release 1.1's 300: the read multiplexers of release 1.4's
column store rings, 6 window rows of 2 columns of 16 bits, each taken
from one of 9 or 5 slots, and the upsizing of the path from the
half-select register through them, the longest of the synthesis (201 ps
short by its estimate).

4. What can be recovered
========================

The following causes were read from the tables, the netlists, the
stage logs and probes of synthesis and repair, before the attempts of
R64.

Hold buffers (653 um2)
   Of the 7,921 hold buffers, chains of them end at about 3,600 scan
   inputs and 1,900 data inputs; the rest sit on nets that also feed
   logic. A shift path between flops behind two different clock gates
   needed a hold buffer in 2,783 cases of 4,398, one between flops of
   one gate's branch in 35 of 6,708: the chains are stitched along a
   curve with no regard to the gates. The repair added 2,098 hold
   buffers before the clock tree on ideal clocks, 4,032 at the tree and
   1,791 at global route, each time with a margin of 10 ps, while the
   flow's routed hold read 3.1 ps above sign-off's (8.5 against 5.4 ps)
   and the ECO stage repairs hold on the routed extraction at 5 ps.
   Only buffers do the padding (BUFx2 0.073 um2, BUFx4 0.102 um2): the
   kit's delay cells, HB1xp67 at 0.058 um2 with about twice a BUFx2's
   delay, are barred by the dont-use pattern of the weak cells.

Synthesis (6,011 um2 of logic)
   Synthesis runs at its default effort. At the same clock its longest
   search on the sized cells gave 9,108.6 um2 (3.6% less), its high
   effort 9,254.9 um2; with a 1.2 ns clock the same RTL took 8,775.5
   um2, so the clock costs about 670 um2 of logic at this effort. The
   registers are kept as written (``set_keep_registers``), constant and
   equal ones too, so that the netlist pairs with the RTL.

Repair buffers and rebuilt logic (476 um2)
   704 of the 4,292 buffers are the port buffers that the port budgets
   need; the rest come from setup repair and design rules. The repair
   gives no area back on paths with slack: a power recovery and the
   repair's own spending of spare slack, tried on a placed clock tree,
   changed 0 and 2 cells.

Clock tree (190 um2)
   1,142 buffers for 200 gates and 11,599 flops, 52 um2 more than
   release 1.2 with its 144 gates. Not analysed further.

Registers that timing does not need
   Every flop of the table is named by the RTL. The largest groups are
   the vertical filters' column stores (448 a lane), the read data
   registers and their copies for the first stalled cycle (480 a lane),
   the broadcast copies of the reference load (512) and the rate
   pipeline (556). The copies for the stalled cycle follow from the
   macro model's unknown read data after a disabled cycle and the
   stall rule of the specification; they were kept.

Widths beyond the specification's ranges
   The horizontal filter's 16-bit output is needed: at phase 8 its sum
   reaches 21,994 after the shift by 2 for 10-bit samples. The other
   widths were not checked bit by bit.

Logic repeated per lane
   Each lane derives the vectors, taps and filters of its own candidate;
   the candidates differ, so none of that logic is shared without a new
   schedule. Not attempted.

The power recovery's own cells
   The 56 clock gates added by release 1.4 take 15 um2. The column store
   rings' read multiplexers and their upsizing take most of the filters'
   826 um2; the rings save the clock power of copying every row through
   up to nine registers (section 2 of R42), and the logic power target
   of 26.80 mW leaves 0.97 mW above release 1.4's 25.83 mW.

5. Attempts planned
===================

Three attempts were planned from these causes, each judged at placement
and global route against R45's stages:

1. Hold at its causes: the kit's delay cells for hold repair alone, the
   chains ordered by clock gate inside tiles of the curve, and hold
   margins that leave the last padding to the ECO stage on the routed
   extraction.
2. Attempt 1 with synthesis at its longest search.
3. Attempt 2 with the registers left to synthesis where the equivalence
   proof covers what the RTL check cannot follow.

The attempts and their results are in R64.
