..
   ==========================================================================
   r13_feed_points.rst : feed points of the two rails moved into shared columns
   ==========================================================================

=========================================
R13 Feed points of both rails over the L
=========================================

R10 passed the static drop with 2.58% on VDD and 2.92% on VSS, on a grid
that is the same for both rails. The reports placed the worst VDD point at
a clock buffer on the north edge (97.6, 176.3) and the worst VSS point at
the source macro in the south-west corner (12.7, 25.1), where the rails
differed most: 13.8 mV on VDD against 20.5 mV on VSS at that macro.

The cause was the feed pattern, not the grid. The bumps stood in a
checkerboard, VDD at (10.8, 12.0) plus multiples of 43.2 um and VSS half a
pitch off in both axes, at (32.4, 33.6). So the south-west corner, where
the source macro draws 6.3 mW, had a VDD bump over it and its nearest VSS
bump 30 um away, while the one corner far from VDD bumps is the notch,
which holds no logic. The two rails now share the bump columns and
alternate along them half a pitch apart: VDD at (10.8, 12.0) and VSS at
(10.8, 33.6), each on a 43.2 um square pitch. Two other patterns were
judged on the same layout (commit 8017d89, ``signoff run --only ir`` with
a scratch configuration for each):

==========================  =========  =========  ==============================
Pattern                     VDD drop   VSS drop   Worst VSS point
==========================  =========  =========  ==============================
checkerboard (R10)          2.58%      2.92%      source macro (12.7, 25.1)
shared rows, VSS at +21.6   2.58%      2.62%      clock buffer (97.6, 176.0)
  in x (10.8 / 32.4, 12.0)
shared columns, VSS at      2.58%      2.50%      clock buffer (97.6, 176.0)
  +21.6 in y (adopted)
==========================  =========  =========  ==============================

The VDD pattern is the same in all three, so its figure does not move.
With shared columns VSS has 110 feed points (22 bumps) and VDD keeps 100
(20 bumps): at the east end of the south arm the seventh column's VSS bump
lands on a VSS strap 3.2 um from its centre, while no VDD strap lies under
its VDD bump. Both
rails now peak at the clock buffers on the north edge of the west arm,
with 0.42 and 0.50 points of margin. The grid, the layout and the DEF are
unchanged; only ``signoff/power_sources.toml`` (written by ``make
power-sources``) moved. The whole run of this record's layout is R17.
