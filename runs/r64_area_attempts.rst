..
   ==========================================================================
   r64_area_attempts.rst : R64, three attempts at less area
   ==========================================================================

======================================
R64: three attempts at less cell area
======================================

1. Summary
==========

Three attempts followed the causes of R63, each judged at placement and
global route against release 1.4's own stages (R45). Attempt 2 routed to
11,042.1 um2, 5.1% under release 1.4's 11,634.7 um2, with timing, SLVT
share and logic power inside their targets; its layout is release 1.6.
The target of 10,470 um2 (10% less) was missed by 572 um2, and the miss
is listed in ``signoff/pending``. Stage figures are the flow's own; the
area tables are ``make area-table`` of each stage's DEF.

=============  ====================================  ==========  =========  ======  ==============
Run            Change                                Synthesis   Global     SLVT    Setup, hold
                                                     um2         route um2          at global
                                                                                    route (ps)
=============  ====================================  ==========  =========  ======  ==============
R45            release 1.4, the baseline             9,448.1     11,529.0   31.3%   +9.9, +10.0
Probe          hold at its causes, no threshold      9,448.1     11,316.0   38.3%   +9.2, +7.2
               recovery
Attempt 1      hold at its causes, threshold         9,448.1     11,271.7   32.0%   +10.5, +6.6
               recovery to 32%
Attempt 2      1 with synthesis at its longest       9,108.6     10,942.8   31.0%   +2.5, +7.5
               search, light rebuilding of logic
Attempt 3      2 with constant and equal registers   8,961.5     10,879.4   32.0%   +8.8, +8.2
               left to synthesis
=============  ====================================  ==========  =========  ======  ==============

2. Attempt 1: hold at its causes
================================

Three changes of the flow (commit adfae60):

- The shift chains are still cut from the curve over the die, but inside
  each of 16 x 16 tiles the flops of one clock gate follow each other.
  In the release layout, shift paths between two gates' branches number
  731 against R45's 4,398, and the buffered ones 375 against 2,783; on
  release 1.4's placement the order was estimated at 16 mm more scan
  wire.
- Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67),
  freed for that repair alone.
- Hold margins of 0 ps before the tree (ideal clocks), 5 ps at the tree
  and 5 ps at global route, in place of 4, 10 and 10; the ECO stage pads
  what is left under 5 ps on the routed extraction.

A first run of these changes (the probe) took the hold buffers from
653.0 to 360.8 um2 at global route, but the SLVT share rose from 31.3%
to 38.3%, over the specification's 35%. Three runs that each left out
one change ended after the tree at 37.9% (without the chain order),
37.7% (without the delay cells) and 39.5% (with release 1.4's margins):
no one change caused it. The share follows the draw of the setup
repair, which changes thresholds freely since an SLVT cell costs no
more area than its LVT twin. The repair's
power recovery and its spending of spare slack, tried on a placed tree,
changed 0 and 2 cells.

The threshold recovery (``flow/threshold.tcl``) was therefore added to
the stages of the tree and of global routing: after the repairs, the
SLVT cells with the most slack go back to LVT, first those with 80 ps
or more and down to 35 ps, until the share is 32%, and the paths that
this broke are repaired a few cells at a time. On the probe's placed
tree it took 4,173 cells back in 30 s, and setup stayed met. With it,
attempt 1 reached 11,271.7 um2 at global route, 257 um2 under R45.

3. Attempt 2: synthesis at its longest search
=============================================

Synthesis at its longest search on the sized cells (commit ffa91e8)
gave 9,108.6 um2 against 9,448.1, at the same clock by its estimate.
A first layout of that netlist with attempt 1's flow rebuilt 5,650 cells
of logic at the tree and gave back all of that gain (671 um2 of rebuilt
logic at global route), so the repair was told that the netlist was
shaped for its clock: it rebuilds only few and small cones. Attempt 2
then reached 10,942.8 um2 at global route and routed as follows.

=======================  ==========  ==========  ======
Class                    R45 um2     R65 um2     Change
=======================  ==========  ==========  ======
Flops                    4,230.0     4,230.2     0
Clock gates              52.5        52.5        0
Logic                    5,925.3     5,493.5     -432
Logic rebuilt by repair  89.8        285.3       +196
Repair buffers           386.2       417.2       +31
Hold buffers             653.0       281.3       -372
Clock tree               190.4       180.9       -10
Spares and ties          107.7       101.1       -7
Total                    11,634.7    11,042.1    -593
=======================  ==========  ==========  ======

The routed layout met timing in the flow (setup +5.4 ps, hold +7.3 ps,
no ECO needed), and a sign-off run of slack and power on it read setup
+9.0 ps, hold +7.0 ps and 25.05 mW of logic power against release 1.4's
25.83 mW. Its final DEF (SHA-256 d9c43d9d) is release 1.6's. The
equivalence proof of its routed netlist against the RTL passed in 31 s.
The tables of the release layout are ``runs/r65_area_synth.rst`` and
``runs/r65_area_routed.rst``.

4. Attempt 3: registers left to synthesis
=========================================

Synthesis that keeps every register as written (``set_keep_registers``)
keeps 111 that are constant or equal to another from reset on: bits of
the transform's rows, of both filters' tap registers and of the rate
pipeline's lengths. Left to synthesis, they went and took logic with
them: 8,961.5 um2 (147 less), and 10,879.4 um2 at global route, 63 um2
under attempt 2. Sign-off's comparison with the RTL cannot follow
registers that are constant only from reset, so each would be listed as
moved by synthesis and what they feed would rest on random runs. For
0.6% of the area that was not taken, and attempt 3 was not routed.

5. What limits the area
=======================

The 11,599 scan flops take 4,230 um2, 38% of the layout; each is named
by the RTL, and the scan swap alone adds 846 um2. The four filters take
4,712 um2 (43%), and their column store's read multiplexers, release
1.4's price for its clock power, account for most of their 826 um2 over
release 1.2. Taking them out needs a new schedule of the vertical
filter, so that its window reads fixed slots, which is a change of the
units and their pipeline with its own review; it was not attempted.

6. Not kept
===========

- Threshold recovery in batches of 250 cells, timed again after each:
  11,008.5 um2 at global route against attempt 2's 10,942.8, so the
  stepped version stays.
- Synthesis at its high effort (9,254.9 um2), with four tries (the
  same), and with its area goal (9,472.5 um2).
- Nothing of these was swept: each run tested one cause read from the
  tables or the logs.
