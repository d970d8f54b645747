..
   ==========================================================================
   r18_release_signoff.rst : whole run and release bars for release 1.0
   ==========================================================================

=================================================
R18 and R19 Whole run and release bars for 1.0
=================================================

1. Whole run (R18)
==================

A clean clone of commit 2d7c19b rebuilt every stage and the hand-off
views, and ran the whole sign-off with a draw that no earlier run had
used, then the project's own checks:

.. code-block:: text

   make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 6"

The run took 34 minutes beside the release bars of R19 on four cores.
The layout is byte-equal to R10's in its DEF (SHA-256 f4ba2f30), and each
rebuilt view byte-equal to the committed one in ``views/``. The report
ended as follows (the lines of the other groups left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  drc          3 of 3 items passed, 1321 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1366 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 11 (all): rtl/ame_clock_gate.sv:12: g_lane[0].u_lane.u_address.u_gate_address.clk
                 inverted at pin CLK of g_lane[2].u_lane.u_read.u_gate_hold.u_icg
           note: survivor 106 (control): rtl/ame_lane.sv:144: g_lane[0].u_lane.start_top inverted as the
                 condition of 'if (start_top) begin', in the logic of g_lane[0].u_lane.walk_hcode
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 63 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 29 passed; not applicable: lock, frozen, antenna, levels, record

The other groups (design, bench, coverage, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions) passed. ``lock`` has nothing to compare in a clone; the work
tree's copy of the locked limits is held by ``signoff lock`` there. The
recorded figures equal the committed ``runs/signoff.csv``, so the file did
not change. Every own check of ``make signoff`` passed: four-state reset
on RTL and netlist, loop, gating bench (both runs), scan shift,
equivalence (50 s), clock skew (clk 23.3, 16.7 and 14.4 ps and hclk 4.7,
4.3 and 4.5 ps at SS, TT and FF) with its planted fault, the floorplan
check, the SLVT share (27.1%), and the hand-off checks with their planted
faults.

Draw 6 of mutants caught 29 of 30 over all modules and 19 of 20 in
control logic. Its survivors are left for a later test:

- Survivor 11 clocks lane 2's read hold register group on the inverted
  clock.
- Survivor 106 inverts the first-row condition of lane 0's walk over the
  subblock rows.

Neither was analysed in this run; both stay open for a better test.

The figures before and after the closure work, all at SS for setup and
FF for hold, are given in the following table.

=====================  ===============  ===============
Figure                 R10 (a1f7fc1)    R18 (2d7c19b)
=====================  ===============  ===============
Setup slack            +17.8 ps         +17.8 ps
Hold slack             +7.8 ps          +7.8 ps
Static drop VDD        2.58%            2.58%
Static drop VSS        2.92%            2.50%
Die area               49,087 um2       49,087 um2
Mutants, all           28 of 30         29 of 30 (draw 6)
Mutants, control       20 of 20         19 of 20 (draw 6)
Faults judged          none (N/A)       8 of 8
Views rebuilt          none (N/A)       7 of 7
DRC draws passed       default          default, 2 to 6
=====================  ===============  ===============

2. Release bars (R19)
=====================

On the same clone and database, started once R18's views were built:

.. code-block:: text

   signoff run signoff/ame.toml --release -j 4

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  drc          3 of 3 items passed, 2264 s
   PASS  mutants      2 of 2 items passed, 2268 s
           note: survivor 1 (all): rtl/ame_rate.sv:54: u_rate.u_gate_rate.enable stuck at 1
           note: survivor 2 (all): rtl/ame_compare.sv:140: '~stall' stuck at 1, in the logic of
                 u_compare.u_gate_cost.enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 50 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame: 30 passed; not applicable: lock, frozen, antenna, levels

The other 24 groups passed, as in R18. The release bars count the
design's own bench alone, so the default draw reads 28 of 30 there: the
gating bench, which catches survivor 1, is an extra bench. Nothing was
open, and ``signoff/pending`` stayed empty. The run took 38 minutes on
four cores beside R18.

3. Worst paths
==============

The five worst setup paths at SS and hold paths at FF were read from
R18's timing reports and classed by their start and end points and the
cells between them:

.. code-block:: text

   python3 scripts/worst_paths.py build/signoff/ame

Each class was checked against the cells along the path in the report
and the RTL that the registers come from.

3.1 Setup at SS
---------------

The five worst setup paths in functional mode are listed in the following
table. The clock period is 842 ps.

====  ==========================================  ================================================  ==========  ==============================================================================================
Rank  Start                                       End                                               Slack (ps)  Class
====  ==========================================  ================================================  ==========  ==============================================================================================
1     ``g_lane[3].u_lane.u_vfilter.half[10]``     ``g_lane[3].u_lane.u_hadamard.rows[37]``          17.8        vertical filter into the Hadamard rows (difference and row butterfly), a ripple of full adders
2     ``g_lane[3].u_lane.output_row[0]``          ``g_lane[3].u_lane.u_hadamard.coefficients[14]``  20.1        output row sign select into the Hadamard coefficients, a ripple of full adders
3     ``g_lane[1].u_lane.u_hadamard.rows[143]``   ``g_lane[1].u_lane.u_hadamard.coefficients[59]``  20.2        Hadamard column sum into the coefficients, a ripple of full adders
4     ``g_lane[3].u_lane.output_row[0]``          ``g_lane[3].u_lane.u_hadamard.coefficients[28]``  20.3        output row sign select into the Hadamard coefficients, a ripple of full adders
5     ``g_lane[2].u_lane.u_vector.component[0]``  ``g_lane[2].u_lane.u_vector.current_y[21]``       20.5        candidate CPMV select through the gradient adders into the subblock walk
====  ==========================================  ================================================  ==========  ==============================================================================================

All five lie in the lanes' datapath and are launched and captured through
the lanes' clock gates, within 3 ps of each other. The worst path leaves
the vertical filter's output register (``half``, the prediction) and
passes the difference of source and prediction and both butterfly stages
of the row transform before the row store. It is 9 full adders and 4
majority gates deep, most of them LVT. Paths 2 and 4 start at
``output_row[0]``, which selects the sign of each stored row in the
column sum and drives 28 loads through one buffer (``rebuffer718``).
Path 3 is the same column sum, started from a stored row. Path 5 compares
the moved component of the candidate with each CPMV, subtracts two CPMVs
for the gradient and adds the first subblock's vector into
``current_y``.

By the sign-off's list of endpoints, 381 setup endpoints have less than 50
ps, all in the lanes but 3. The subblock walk of the affine vector
(``current_*``, ``row_start_*``) holds 206 of them, the horizontal
filter's output 71, the Hadamard unit 53 and the vertical filter's sums
26.

3.2 Hold at FF
--------------

The five worst hold paths in functional mode are listed in the following
table.

====  ==============================================  =====================================================  ==========  ===============================================================
Rank  Start                                           End                                                    Slack (ps)  Class
====  ==============================================  =====================================================  ==========  ===============================================================
1     ``g_lane[1].u_lane.u_read.word_b[51]``          ``g_lane[1].u_lane.u_read.hold_b[43]/SI``              7.8         scan chain hop, QN straight into the next flop's SI
2     ``u_res_queue.head_q[58]``                      ``u_res_queue.head_q[59]/SI``                          9.1         scan chain hop, QN straight into the next flop's SI
3     ``u_ref_load.g_lane[1].data_q[23]``             ``g_lane[1].u_lane.u_read.u_ram_b.u_macro/wd_in[23]``  9.5         reference write data to the window macro's wd_in, hold-buffered
4     ``g_lane[1].u_lane.u_hadamard.source[38]``      ``g_lane[1].u_lane.u_hadamard.source[26]/SI``          9.7         scan chain hop, QN straight into the next flop's SI
5     ``g_lane[1].u_lane.u_vfilter.store_high[163]``  ``g_lane[1].u_lane.u_vfilter.store_low[35]/SI``        9.7         scan chain hop, QN straight into the next flop's SI
====  ==============================================  =====================================================  ==========  ===============================================================

Four of the five are hops of the scan chains, in which one flop's QN is
wired to the next flop's SI with no cell between. The scan flop's hold
check on SI has an arc without a condition beside the two that need SE
high, so the timer keeps it in functional mode, where ``scan_en`` is held
low. The third path is write data of the reference loader into the window
macro of lane 1. It already carries a hold buffer (``hold8143``), and the
macro asks 50 ps of hold.

3.3 Shift mode
--------------

The worst slack of each mode is compared in the following table.

===========  ===============  ==========  ===========
Check        Functional (ps)  Shift (ps)  Shift worse
===========  ===============  ==========  ===========
Setup at SS  17.8             607.5       no
Hold at FF   7.8              7.8         equal
===========  ===============  ==========  ===========

Shift mode is not worse. Its clocks have a period of 10 ns, so its worst
setup path is the reset synchronizer's path, bounded by its maximum delay
as in functional mode. Its five worst hold paths are those of functional
mode, with the same slacks.

3.4 If the period shrank
------------------------

The first step would be threshold voltage alone, without a change to the
RTL. The five worst paths are ripple chains of LVT full adders, and the
SLVT share is 27.1% against the limit of 35%, so swapping the cells of the
Hadamard unit's row and column sums and of the affine vector's subblock
walk to SLVT would come first. Buffering or duplicating ``output_row`` per
column would take its 28 loads off the column sum. Neither was tried, so
their gain is not known. A larger cut meets 381 endpoints within 50 ps,
most of them in the subblock walk. There the candidate select, the
gradient and the first vector share the cycle of ``start_gradient``, and
the first vector could be summed a cycle later from the registered
gradients. The row transform could be split at the difference of source
and prediction. Both changes add a cycle of latency and change the
sequencer's timing, so they would be weighed against the slack first. Hold
would not move with the period, because the worst hold checks are scan
hops and a macro pin, each checked on the edge that launches its data.

4. Not run
==========

Both runs leave out what the sign-off command leaves out: DRC outside the
drawn windows, the fakeram macros' layouts and corners, and antenna rules,
which the kit does not have. The gating bench was not run on a netlist.
