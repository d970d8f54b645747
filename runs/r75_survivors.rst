..
   ==========================================================================
   r75_survivors.rst : R75, survivors of release 1.7's draw 171
   ==========================================================================

==========================================
R75: survivors of release 1.7's draw 171
==========================================

1. Survivors
============

Sign-off's mutation check of release 1.7's RTL (draw 171, first run with
``--only mutants --seed 171`` on commit 5cce472, then in R71) left two
survivors of the whole set and none of the control set. Both change a
result that the reference model gives, so neither is equivalent, and each
is now stopped by a directed job of the gating bench's ``resets`` run,
whose result rule compares every result with the model at the ports.

========  ==========  =======================  =============================================  ==========================
Set       Survivor    Unit                     Change                                         Outcome
========  ==========  =======================  =============================================  ==========================
all       1           lane 1, affine vector    bit 8 of the x vector at 0 in the upper clip   new job 0x41, planted as
                                               compare                                        ``vector_clip_bit_8``
all       32          lane 1, control          ``first_subblock`` inverted in the next state  new job 0x40, planted as
                                               of the clamp run                               ``lane_clamp_early_lost``
========  ==========  =======================  =============================================  ==========================

2. The new jobs
===============

Job 0x40 is an 8x8 CU of the 6-parameter model, one step, at column 2,
with CPMV x components (0, -1, 0) and every y component 0. Only lane 1's
candidate (mv0.x - 1) reads outside the window, and only in subblock 0,
whose vector rounds to -1 and puts read column X - 2 at -1. The model
gives a clamp flag of 1. The mutant forgets the clamp of any subblock but
the last two, and gives ``result 0x40 has clamp flag 0, the model gives
1``.

Job 0x41 is a 32x32 CU of the 6-parameter model, one step, at column
-8154, with every CPMV x component at 131071 and every y component 0.
The interface specification allows any 15-bit signed position, so the
CU may lie wholly outside the window. Lane 1's candidate then has
unrounded x vectors of 2097146, 2097148 and 2097150 eighths in the
subblocks where i + j is 12, 13 or 14, inside the band from 2097145 to
2097151 that the mutant changes. The design clips them to 131071
sixteenths, which puts the last read column of subblock column 7 at
exactly 71, and the model gives no clamp. The mutant rounds them one
sixteenth higher, which clamps and changes the prediction; its candidate
then wins, and the check prints ``result 0x41 has cost 419827, the model
gives 419862``.

3. Checks
=========

Both patches are in ``tests/faults/``, planted in the part's sign-off
configuration and in ``make check-faults``. With the new jobs the rerun
of draw 171 caught 30 of 30 of the whole set (2 proved equivalent, 1 set
aside) and 20 of 20 of the control set; the design's own bench alone
still catches 90.0% of each, since the jobs are in the gating bench.
``make gating-check``, the loop check, the reset check and the locked
design bench passed on the merged tree (commit 5d46267).

Three patches kept as equivalence records (``first_gate_in_stall``,
``slot_low_in_stall`` and ``source_hold_no_stall_term``) are now stopped
by the forced stalls of the ``stalls`` run, which no queue can make; they
stay equivalent in operation and stay records, and their headers say so.
The default draw's survivor in the compare unit's cost gate
(``ame_compare.sv:140``, the stall term stuck at 1) is the change argued
equivalent in R21 and R62, and was not argued again.
