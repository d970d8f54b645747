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

3. Not run
==========

Both runs leave out what the sign-off command leaves out: DRC outside the
drawn windows, the fakeram macros' layouts and corners, and antenna rules,
which the kit does not have. The gating bench was not run on a netlist.
