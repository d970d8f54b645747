..
   ==========================================================================
   r52_lane_budgets.rst : R52, lane budgets of the two-lane derivative
   ==========================================================================

==============================================
R52: lane budgets of the two-lane derivative
==============================================

1. Budgets and the measure
==========================

Each lane of the derivative is budgeted its channels and its share of the
band below the macro row (specification, section 13.6). Lane 0 has the
west channel, the west half of the shared channel and the band from the
west core edge to the middle of the shared channel at x 61.93 um. Lane 1
has the rest of the west arm. The floorplan check
(``scripts/check_floorplan.tcl``) measures the cells of each lane against
its budget twice, as a density against the placement density of 0.70 and
as the share of the lane's cell area that lies inside the budget.

On the DEF of detailed placement of the derivative's first layout (R51),
the check gave the following lines:

.. code-block:: text

   PASS  lane 0 budget density              2177.9 um2 of cells in 4668.9 um2, 0.466 (at most 0.70)
   FAIL  lane 0 cells in its budget         55.4% of their area (at least 80)
   PASS  lane 1 budget density              2183.0 um2 of cells in 4571.2 um2, 0.478 (at most 0.70)
   FAIL  lane 1 cells in its budget         34.4% of their area (at least 80)
   38 passed, 2 failed

On the routed DEF the lanes hold 2,174.7 um2 (0.466) and 2,180.4 um2
(0.477), with the same shares. Both lanes fit their budgets by area with
room to spare, but only 55.4% of lane 0's cell area and 34.4% of lane 1's
lie inside their own budgets.

2. Where the cells lie
======================

The cells were counted in columns 20 um wide. Lane 0 has 13,854 cells,
of which 5,240 stand between x 40 and 60 um and 5,269 between x 60 and
80 um, so the lane straddles the middle of the shared channel, which is
the border between the two budgets. Lane 1 has 13,875 cells between x 60
and 180 um, and 7,840 of them stand east of x 140 um in the strip under
the notch. The control units (sequencer, register block, rate adders and
minimum network) took the west end of the band from x 0 to 40 um, next
to their pins on the west edge.

3. Fences
=========

Two trials held each lane inside its budget with placement regions. A
region holds its lane's cells inside its boxes, and the placer keeps
every other cell out of it as well.

- Trial (a) drew the regions equal to the budgets.
- Trial (b) drew them tighter, with lane 0's share of the band from x 24
  to 61.93 um and lane 1's from 61.93 to 100 um.

The trials are compared with the free placement of R51 in the following
table, with setup at SS on ``clk`` in ps. A dash marks a figure that was
not recorded.

=============================  ============  ===============  ===========
Figure                         Free (R51)    (a) budgets      (b) tighter
=============================  ============  ===============  ===========
setup at detailed placement    +37.2         -645.5           -253.1
stages on the worst path       --            26               22
SLVT at detailed placement     29.5%         43.7%            47.5%
cells at detailed placement    42,339        57,391           --
setup after the clock tree     +18.9         -503.2           --
global routing                 no overflow   congestion,      --
                                             stopped
setup after detailed routing   +19.6         --               --
lane 0 and lane 1 inside       55.4%, 34.4%  not measured     not measured
=============================  ============  ===============  ===========

In trial (a) the placer spread each lane's cells evenly over its region
at about a third of its area, and squeezed the control units into what
was left, mostly the strip under the notch, at 62%:

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0019] Utilization:                    61.981 %
   [INFO GPL-0014] Region name: lane0.
   [INFO GPL-0019] Utilization:                    32.762 %
   [INFO GPL-0014] Region name: lane1.
   [INFO GPL-0019] Utilization:                    33.624 %

The worst path ran from lane 0's ``upper_half`` flag into its vertical
filter, 26 cell stages:

.. code-block:: text

   Slack by clock (ps)
     setup clk   slow  worst   -645.5  total  -105943.4
   Worst setup paths at slow (slack ps, cell stages, start, end)
     clk   -645.5  26  g_lane[0].u_lane.upper_half$_DFF_P_/QN  g_lane[0].u_lane.u_vfilter.tail[20]$_DFF_P_/D

Repair after the clock tree left -503.2 ps with 1,205 failing endpoints,
and global routing then stopped on congestion (GRT-0116). In trial (b)
the worst path lay inside lane 0's vertical filter, 22 stages, at
-253.1 ps after detailed placement.

4. Decision
===========

The free placement of R51 was kept, with setup +19.6 ps after routing
and no overflow. Commit 1e7005f turns the share inside the budget into a
note that the floorplan check prints, and holds it to 80% only in ``make
lane-share LEVEL=ame_2lane``. That target fails on the layout, and the
miss is listed (design review, section 5.4, and specification, section
13.6). The density of each lane in its budget stays a verdict of the
check.

Global routing of the kept layout had no overflow. The estimated
congestion map of its placement (``make maps LEVEL=ame_2lane``, a RUDY
estimate written to ``build/ame_2lane/congestion_map.png``) shows no hot
spot at the mouths of the channels.

5. Not checked
==============

``make lane-share LEVEL=ame_2lane`` fails, and the lanes' shares of 55.4%
and 34.4% stand as a miss. The shares were not measured on either
trial. Trial (b) was recorded at detailed placement alone, so its clock
tree, routing and hold are unknown. Both trials kept every other cell
out of the lane regions, and no trial let the control units share them.
