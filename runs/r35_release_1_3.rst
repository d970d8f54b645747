..
   ==========================================================================
   r35_release_1_3.rst : R35 to R39, the whole runs of release 1.3
   ==========================================================================

=================================================
R35 to R39: release 1.3, whole runs of both parts
=================================================

1. First whole run of the grade (R35)
=====================================

A clean checkout of 9212ad3 ran ``make GRADE=1250 signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 41"``. The sign-off command
passed:

.. code-block:: text

   SIGNOFF PASS ame_1250: 30 passed; not applicable: lock, antenna, levels, record

The own checks were stopped by hand after the clock checks, because the
hand-off netlist check had meanwhile been seen to fail on the same
layout (R31 record, section 5). The fix changed only the grade's
hand-off parasitics, and R36 repeated the run.

2. Whole run of the grade (R36)
===============================

A clean checkout of 997ada4 ran the same command in 52.6 minutes on
eight cores, its largest process at 8.7 GB. It built release 1.2's
layout for ``[frozen]``, then the grade from synthesis to GDS and its
views, whose committed copies all equalled the rebuilt ones. The sign-off
command passed every group, and every own check passed (``make``
returned 0):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 181 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  faults       5 of 5 items passed, 48 s
   SIGNOFF PASS ame_1250: 30 passed; not applicable: lock, antenna, levels, record
   PASS  clk skew 35.2 ps at slow (at most 80.0 ps)
   PASS  starting utilization               54.08% of the given 180.90 um outline (at most 62)
   PASS  16 scan chains                     0-14 on clk, 15 on hclk, lengths 758 ... 758 167
   PASS  SLVT share 28.9% of 72764 cells (at most 35%)
   PASS  6 sessions met, each within 5 ps of sign-off
   slot: build/ame_1250/handoff/ame.lef equals the release 1.2 abstract views/ame.lef

Its figures equal R32's to the last digit, and its final DEF equals the
one built in the work tree (SHA-256 8d67e244), so the grade's flow
repeats exactly. ``--record`` wrote the grade's rows of
``runs/signoff.csv``.

Draw 41 of mutants caught 29 of 30 over all modules and 19 of 20 in
control logic. One was set aside and one proved equivalent by the
command. Two survived, and neither changes a port:

- 11, lane 1's chip enable of window macro B stuck at 1. This is the
  class of draw 24's survivor 20. The gating bench's window macro rule
  stops on it: with the RTL so changed, ``make gating-check`` failed with
  ``GATING window macro B of lane 1 enabled with no read or write in the
  compute reset``. The mutant flow binds no gating rule, so it counts as
  a survivor there.
- 97, lane 2's window position gate without the stall. The gate then
  opens on ``load_top`` in a stall. The one-job rule keeps a lane from
  holding job data in a stall, so ``load_top`` is never high then, and
  the gating bench with the stall left out of that gate in every lane
  passed. It is argued equivalent.

DRC draw 41 judged 107 windows, with no marker beyond the stock block's,
covering 105 of the grade's 444 windows that hold layout (23.6%, ``make
GRADE=1250 drc-union``).

3. Whole run of the 1.188 GHz part (R37)
========================================

A clean checkout of 997ada4 ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS="--record --seed 42"`` in 53.1 minutes. It rebuilt release
1.1 from 934d962 and made the metal-only change of release 1.2 on it. The
final DEF is byte-equal to release 1.2's (SHA-256 7b4d00a8), and every
committed view of ``views/`` equalled the rebuilt one. The sign-off
command passed every group, with all 22 planted faults, and every own
check passed:

.. code-block:: text

   PASS  faults       22 of 22 items passed, 202 s
   SIGNOFF PASS ame: 30 passed; not applicable: lock, antenna, levels, record
   PASS  clk skew 23.3 ps at slow (at most 80.0 ps)
   PASS  SLVT share 26.8% of 70890 cells (at most 35%)
   register test: passes on release 1.2's routed netlist, fails on release 1.1's

``--record`` wrote the part's rows of ``runs/signoff.csv`` unchanged from
R28: every figure of release 1.2 repeated.

Draw 42 of mutants caught 27 of 30 over all modules and 20 of 20 in
control logic. None of the three survivors changes a port:

- 11, lane 3's chip enable of window macro A stuck at 1 at the macro's
  pin. The gating bench's window macro rule probes that pin in every
  lane; with every window macro's enable so held, ``make gating-check``
  failed with ``GATING window macro A of lane 0 enabled with no read or
  write in the compute reset``.
- 18, the source macro's chip enable stuck at 1. No rule held it, so the
  gating bench gained one after this run (31fd4fb): the source macro is
  enabled only to write a taken source word or for a read whose data the
  store takes at the next edge, and never in a stall. The planted fault
  ``source_enable_stuck`` stops it (``GATING source macro enabled with no
  write or read``).
- 22, bit 23 of the running sum inverted in the last adder of lane 0's
  SATD accumulator. Twice the SATD of a candidate stays below 2^22, so
  each accumulation then adds or removes 2^23, and the two cancel. A
  candidate takes four accumulations a 4x4 subblock, an even count, so
  its total is exact. It is argued equivalent.

The mutant flow binds no gating rule, so 11 and 18 count as survivors
there.

4. Release bars (R38, R39)
==========================

``signoff run signoff/ame_1250.toml --release`` ran on R36's checkout and
database, with the grade's rows that R36 had recorded, in 32.8 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 264 s
   PASS  mutants      2 of 2 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame_1250: 31 passed; not applicable: lock, antenna, levels

The default draw of mutants caught 28 of 30 and 20 of 20 on the grade.
The two survivors are release 1.1's, the rate registers' gate held open
and the stall left out at the cost register, argued equivalent with
gating bench rules (R21); one mutant was set aside and two proved
equivalent by the command.

``signoff run signoff/ame.toml --release`` ran on R37's checkout and
database in 41.0 minutes, beside R38:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2368 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  faults       22 of 22 items passed, 57 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame: 31 passed; not applicable: lock, antenna, levels

The default draw of mutants caught 28 of 30 and 20 of 20 on the part,
with the same two survivors of release 1.1 and one mutant set aside.
Both release runs reused their whole run's output folder, so the
mutant and DRC reports of draws 41 and 42 were replaced there; the
figures above were read before.

5. DRC windows of the grade (R40)
=================================

The grade is a new layout, so no draw of release 1.2 covers it. Besides
draw 41 and the default draw, ``signoff run signoff/ame_1250.toml --only
drc --seed N`` drew the grade again for N = 41 (the same windows, to
rebuild the union) and 43 to 48, each in its own folder. Every draw was
clean. ``make GRADE=1250 drc-union`` gives the union in
``runs/r40_drc_windows.txt``: 277 (62.4%) of the 444 windows that hold
layout. The rest of the grade's layout was not drawn.

The part's draw 42 was drawn again the same way (``--only drc --seed
42``) and added to the union of release 1.2's draws: 309 of 444 (69.6%).
