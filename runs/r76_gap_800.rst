..
   ==========================================================================
   r76_gap_800.rst : R76, release 1.7's layout timed at the grade's 800 ps
   ==========================================================================

==========================================================
R76: release 1.7's layout at 800 ps, before any change
==========================================================

1. What was run
===============

R76 times release 1.7's routed layout, that of R72, against the 1.25 GHz
grade's limits. The grade's configuration of this tree
(``signoff/ame_1250.toml`` with the locked ``ame_1250.limits.toml``,
``design_1250.json`` and ``constraints/ame_1250_func.sdc`` and
``ame_1250_shift.sdc``, which differ from the part's only in the clock
period and the bounds that follow it) was copied into R72's clean clone
of c1f8492, whose ``build/ame`` holds R72's layout, and sign-off's timing
group was run there alone:

.. code-block:: text

   signoff run signoff/ame_1250.toml --only timing -j 8 --out build/signoff/r76

It times both modes at SS, TT and FF with 5% OCV, the 25 ps setup and
8 ps hold uncertainty and the port budgets of the grade. Its slack
lines:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 203 s
   FAIL  slack        35 of 36 items passed, 204 s
           fail setup/func/SS: -0.026085 ns (at least 0), g_lane[3].u_lane.u_hadamard.source[30]$_DFF_P_/QN
           to g_lane[3].u_lane.u_hadamard.rows[24]$_DFF_P_/D; 436 of 21098 endpoints miss, by 3.687 ns in all
   PASS  corners      11 of 11 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 1114 s
   PASS  exceptions   3 of 3 items passed, 1114 s
   PASS  constrained  19 of 19 items passed, 1114 s
   PASS  sdc          23 of 23 items passed, 1115 s
   figures: period_ns=0.8 setup_slack_ns=-0.026085 hold_slack_ns=0.010077 timed_endpoints=52671 exceptions=15
   excepted_endpoints=604 max_delays_ns=0.8
   SIGNOFF FAIL ame_1250 (not signed off): 7 passed; failed: slack; not run: lock, design, ...

Only functional setup at SS misses: 436 of 21,098 endpoints, worst
-26.1 ps, total -3,687 ps. Setup at TT and FF, shift mode, hold at every
corner (+10.1 ps), the clock tree's slew, skew and port skew at 800 ps,
and the grade's constraints pass.

2. Endpoints by class and unit
==============================

Sign-off lists its worst paths only, so the endpoints were counted from
a table of the project's own: ``scripts/endpoint_slacks.tcl`` times the
same routed database with sign-off's SS parasitics of R76 and the
grade's constraints, and writes each endpoint within 100 ps of failing
with its worst path's start and slack; ``scripts/gap_classes.py`` sorts
them into classes by start and end and fails on an endpoint that no
class takes or on a cut table (seen on a table cut after 99 lines: "has
no count line"). The table reads the platform's Liberty, while sign-off
reads its own copies of the sequential libraries, so it finds 459
missed endpoints for sign-off's 436 and the same worst path (-26.0 ps),
with a total of -3,970 ps for -3,687. The classes below are the table's.

Functional setup at SS, the endpoints within 100 ps of failing:

==================  =========  ======  =========  ===========
Path class          Endpoints  Missed  Worst ps   TNS ps
==================  =========  ======  =========  ===========
transform                 235      50      -26.0       -425.7
vector derivation         385     208      -24.8      -2200.4
counters                   27       7      -24.4       -125.8
horizontal filter         236      74      -22.7       -627.5
rate                       70       7      -16.3        -48.4
vertical filter           307      72      -15.2       -426.5
compare and loop          132      41       -7.6       -115.5
ports                     171       0       +0.5         +0.0
clock gate enables          8       0       +6.2         +0.0
macro read                 30       0      +11.2         +0.0
==================  =========  ======  =========  ===========

The transform class is the Hadamard rows and coefficients and the SATD
sums; the vector derivation is a lane's affine vector unit and the
subblock walk's registers that feed it; the counters are the sequencer's
32-bit statistics counts (``stall_cycles``, ``busy_cycles``, ``jobs``,
``steps``); rate runs from the sequencer's corner and descriptor into the
rate unit; compare and loop from the rate costs into the compare's
winning vectors. Macro read is the window address registers and the
macro pins. By unit of the missed endpoint:

=========================  ======  =========  ===========
Unit                       Missed  Worst ps   TNS ps
=========================  ======  =========  ===========
lane 3 u_hadamard              12      -26.0       -119.7
lane 3 u_vector                50      -24.8       -598.5
lane 2 u_vector                67      -24.6       -708.1
u_seq                           7      -24.4       -125.8
lane 1 u_vector                52      -23.5       -546.5
lane 0 u_hfilter               20      -22.7       -181.4
lane 2 u_hadamard               8      -22.4        -76.8
lane 0 u_vector                39      -21.6       -347.2
lane 1 u_hfilter               21      -20.4       -198.0
lane 2 u_hfilter               17      -17.6       -130.9
lane 1 u_hadamard              14      -17.0       -120.1
u_rate                          7      -16.3        -48.4
lane 1 u_vfilter               25      -15.2       -162.5
lane 3 u_hfilter               16      -14.5       -117.2
lane 0 u_hadamard               8      -14.4        -56.0
lane 2 u_vfilter               22      -14.2       -128.0
lane 0 u_vfilter               20      -13.4       -114.2
lane 0 u_satd                   8      -12.1        -53.0
lane 3 u_vfilter                5       -9.4        -21.8
u_compare                      41       -7.6       -115.5
=========================  ======  =========  ===========

Histogram of the same endpoints (5 ps bins):

.. code-block:: text

    -30.0 to  -25.0 ps      1
    -25.0 to  -20.0 ps     22
    -20.0 to  -15.0 ps     57
    -15.0 to  -10.0 ps     82
    -10.0 to   -5.0 ps    140
     -5.0 to   +0.0 ps    157
     +0.0 to   +5.0 ps    115
     +5.0 to  +10.0 ps    125
    +10.0 to  +15.0 ps     88
    +15.0 to  +20.0 ps     85
    +20.0 to  +50.0 ps    266
    +50.0 to +100.0 ps    463

Setup at TT and FF and in shift mode has no endpoint within 100 ps of
failing. Hold at FF, in both modes, is unchanged from R72:

=======================  ======================  =========
Hold class, FF           Endpoints within 20 ps  Worst ps
=======================  ======================  =========
scan chain hop                            4,938      +10.1
between registers                           138      +10.9
port                                         17      +14.1
into a macro                                  5      +15.2
=======================  ======================  =========

3. The paths
============

The worst path of each start and end pair shows the same two parts.

========  ==========  ===========  =====  =======  =====  ====  ====
Slack ps  Launch clk  Capture clk  Skew   Data ps  Cells  FA    SLVT
========  ==========  ===========  =====  =======  =====  ====  ====
-26.0     279.4       233.1        +46.3  734.6    26     11    15
-24.8     276.9       226.3        +50.6  735.1    26     3     25
-24.6     272.3       246.8        +25.5  765.5    29     9     24
-24.4     283.1       235.1        +48.0  780.6    24     0     2
-23.3     280.4       231.6        +48.8  754.4    23     11    22
-22.7     281.7       237.4        +44.3  754.3    24     6     16
-22.4     283.2       232.1        +51.1  732.2    19     11    6
-16.3     274.5       238.0        +36.5  742.0    28     0     14
-15.2     290.9       230.3        +60.6  731.5    24     8     20
-14.4     270.8       226.7        +44.1  732.8    23     10    15
========  ==========  ===========  =====  =======  =====  ====  ====

In order: lane 3's Hadamard source into its rows; lane 3's vector
components into a row start; lane 2's current vector into its top;
the stall cycle count; lane 3's step corner into the moved vector; lane
0's horizontal filter taps into its output; lane 2's vertical filter
half into the Hadamard rows; the sequencer's corner into the rate's code
length; lane 1's lower row index into the vertical filter's tail; lane
0's output row into the Hadamard coefficients.

- Every path has 730 to 780 ps of data between registers, built at 842
  ps with no margin: the flow met 842 and stopped.
- Every path launches 25 to 60 ps later than it captures: the slow
  corner's clock insertion is about 255 ps, its 5% late and early
  derates take some 25 ps of it, of which the common path gives back 10
  ps, and the branches' own skew is 20 to 35 ps.
- The vector derivation already has 25 of 26 cells in SLVT: the
  threshold budget has nothing left to give it.
- The transform, filter and vertical filter paths run through ripples of
  up to eleven FAx1 full adders: the carry networks were planned for
  842 ps.
- The counters are 24 cells of LVT and 2 of SLVT: an incrementer planned
  for 842 ps.

4. Causes and planned fixes by class
====================================

No class misses by more than 26 ps and all miss within 11 ps of each
other: the gap is the 42 ps that the period lost, spread over every
datapath that the flow closed at 842 ps with nothing to spare. No class
asks for a change of the RTL.

The measured reference is release 1.3's grade against release 1.2's part
on the same RTL: 10,800.9 against 10,581.5 um2 (+2.1%), SLVT 28.9 against
26.8% (+2.1 points), 105.78 mW at 800 ps against 103.12 mW at 842 ps
(R36, R28). Scaled to R72, the whole change costs an estimated +200 um2
(9,773 um2), +2.1 points of SLVT (33.6%) and +0.5 mW of logic power at
842 ps (23.9 mW; logic power taken to follow the cell area at one
clock); each class's share below follows its share of the total
negative slack.

====================  ==============================================  ======================  =========  ========  ======
Class                 Cause in the paths                              Fix planned              Area um2   SLVT pt   mW
====================  ==============================================  ======================  =========  ========  ======
vector derivation     26 to 29 cells, nearly all SLVT                  synthesis at 800 ps      +111       +1.2      +0.28
horizontal filter     taps through six FAx1 into the output            synthesis, repair        +32        +0.3      +0.08
transform             ripple of eleven FAx1 in the row butterfly       synthesis, repair        +21        +0.2      +0.05
vertical filter       row index selects into eight FAx1                synthesis, repair        +21        +0.2      +0.05
counters              32-bit LVT incrementers                          synthesis at 800 ps      +6         +0.1      +0.02
compare and loop      rate cost into the winning vector                repair                   +6         +0.1      +0.01
rate                  corner and descriptor into the code length       repair                   +3         --        +0.01
ports                 +0.5 ps at 800; res_valid from the reset state   synthesis at 800 ps      --         --        --
clock gate enables    +6.2 ps                                          none                     --         --        --
macro read            +11.2 ps                                         none                     --         --        --
hold                  +10.1 ps; unchanged by the period                none                     --         --        --
====================  ==============================================  ======================  =========  ========  ======

The fix in the flow, for every class at once:

- Target period and margin: synthesis, placement repair, the clock
  tree's repair and the last ECO take the grade's constraints, 800 ps,
  so that the netlist's sums are planned for 800 ps and the repairs size
  for it. The setup margin stays 0: at R72 the flow's own slack after
  routing (+7.7 ps) lay 8 ps under sign-off's (+15.9 ps).
- The SLVT budget stays as it is: the threshold recovery brings the
  share back to 32% after each repair, under the specification's 35%.
- Useful skew is not planned. The tree builder ignores latencies set on
  pins, and skewing leaves one at a time is an ECO of its own; it is
  kept for a path class that the flow cannot close.
- Placement of the classes and of the macros stays release 1.7's: every
  lane misses alike (lane 3 worst by 1.2 ps), so no tile or region is
  the cause. The outline and pins stay release 1.7's.
- A shorter clock tree (SLVT tree buffers, about 40 ps less insertion on
  a design of this size) would give back some 4 ps of OCV, at 12 to 15%
  more internal power on the tree's nets. It is not planned.

The first layout (R77) then follows in ``r77_release_1_8.rst``.
