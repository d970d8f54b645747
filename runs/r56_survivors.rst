..
   ==========================================================================
   r56_survivors.rst : R56, release 1.4's mutant survivors answered
   ==========================================================================

=========================================
R56: release 1.4's mutant survivors
=========================================

1. Survivors
============

Sign-off's mutation check of release 1.4 left eight survivors in draw 56
(R48) and survivor 110 of the control set in draw 51 (R45). None was
analysed in that release (R45 record, sections 2 and 4). Each was written
as a patch in ``tests/faults/`` and traced to the reason the benches
missed it. Seven are stopped by rules of the gating bench, four of them
new, and are now planted faults. Two are equivalent to the design and
are kept as records. They
are listed in the following table.

==============================================  =================================  ===========================
Survivor                                        Answer                             Patch
==============================================  =================================  ===========================
steps count bit 30 stuck at 0                   count preset near a carry (new)    ``steps_count_bit_stuck``
source macro enabled in reset                   source macro rule                  ``source_enable_in_reset``
lane 2's read hold copy, bit 48 stuck at 1      every bit judged at 0 and 1 (new)  ``read_hold_bit_48``
source issue with ``active_q`` stuck at 1       gate rules, source load rule       ``source_issue_idle``
source stall flag stuck at 0                    stall flag gate rule               ``source_stall_flag_stuck``
stage 5 rate bit loaded outside its slot        settled rate rule (new)            ``rate_load_inverted``
result queue tail loaded every cycle            equivalent                         ``queue_tail_every_cycle``
lane 2's first-flag gate without the stall      equivalent                         ``first_gate_in_stall``
draw 51's survivor 110, column bit 1 held at 0  source read end rule (new)         ``source_end_column``
==============================================  =================================  ===========================

The rate bit is bit 7 of candidate 2. An answer marked new is a rule
added to the gating bench for these survivors.

2. Weak tests
=============

The new rules of the gating bench are in commit b39a016, and the patches
in commit ae62b96.

Steps count. The mutant differs only after 2^30 steps, which no run
reaches from reset. The gating bench now presets the JOBS, STEPS and
STALLS counts near a carry, 0x3FFFFFF0 in the ``stalls`` run and
0x7FFFFFFF in the ``resets`` run, and each count must read the preset
plus the run's own count. The mutant reads 0x00000000 where 0x40000000
is expected.

Source macro enable in reset. The source macro rule already stops it,
since the macro is enabled for a read in the first cycle after reset. It
survived only the design's testbench.

Read hold copy. Every word that the stalls met had bit 48 set, so a bit
stuck at 1 could not be seen. Two more stalls meet the bitwise inverse of
the earlier words, and each lane's read hold must judge all 120 bits of
both macros at 0 and at 1. The fault is planted in lane 1, so that it
plants at both lane counts.

Source store issue and stall flag. The existing gate rules and the
source load rule stop the issue with ``active_q`` stuck at 1, and the
stall flag gate rule stops the flag stuck at 0.

Stage 5 rate bit. The mutant's bit took candidate 3's product bit, which
equalled candidate 2's for the bench's fixed lambda. A new rule requires
every scaled rate to equal lambda times its bits, from 25 cycles after a
step start to the end of the rate window and at each cost load. Lambda
now varies with every job up to 0xFFFF, and the predictors lie far from
the CPMVs.

Source read end (survivor 110). The mutant clears bit 1 of the column
count at the end of a step's reads, which moves only the idle macro's
address pins. The new source read end rule requires a step to read
exactly 4 x rows x columns lines, and the read position to hold from the
last read until the next schedule.

The two-lane runs of the gating bench gave:

.. code-block:: text

   GATING 117 gate cells in 60 groups; 117 group rules and 11 hold assertions bound
   GATING counts from a preset of 0x3ffffff0: JOBS 0x40000000, STEPS 0x40000000, STALLS 0x4000012e
   GATING the assertion of the source read end judged 32 times
   GATING the assertion of the settled rates judged 1088 times
   GATING known read data kept over a stall: 4 times from macro A, 4 from macro B
   BENCH PASS
   GATING counts from a preset of 0x7fffffff: JOBS 0x80000000, STEPS 0x80000000, STALLS 0x7fffffff
   BENCH PASS

Each planted fault stops the bench with the message given in the
following table, at both lane counts.

===========================  ====================================================================
Fault                        Message
===========================  ====================================================================
``steps_count_bit_stuck``    STEPS reads 0x00000000, expected 0x40000000
``source_enable_in_reset``   GATING source macro enabled with no write or read
``read_hold_bit_48``         GATING read data of window macro B of lane 1 changed over a stall,
                             first at bit 48
``source_issue_idle``        u_src_store.u_gate_data (source read data) opened with no job in the
                             block
``source_stall_flag_stuck``  u_src_store.u_gate_prev (source stall flag) did not open in exactly
                             the stall and the cycle after
``rate_load_inverted``       GATING scaled rate of candidate 2 not settled
``source_end_column``        GATING source read position moved after the last read of a step
===========================  ====================================================================

3. Equivalent mutants
=====================

Result queue tail loaded every cycle. The tail is read only while the
queue holds two results. That state starts with a push, which loads the
tail in both versions, and while it lasts the queue is full. The stall
then freezes every register behind the push data, and the tail reloads
its own value.

Lane 2's first-flag gate without the stall. The block holds one job at a
time, and the queue fills only with that job's result after the walk has
ended. A lane's stall copy is therefore never high while its walk is
active, and the gate opens exactly as before. This is the argument of
draw 51's survivor 4 (R45 record, section 2).

No check can stop either mutant, so both patches are kept as records and
are not planted.

4. Both lane counts
===================

The gating bench follows the lane count of the level (commits f68f6a1 and
b401306, design review, section 5.1). It reads ``LANES`` from the
package and expects 3 x ``LANES`` + 5 hold assertions, 17 at four lanes
and 11 at two, and the cost gate of every pass has its own rule. Faults
aimed at a lane plant in lane 1. ``make gating-check`` and ``make
check-faults`` pass at both levels. Every new fault is a ``[[fault]]`` of
both sign-off configurations (commit 6a0eda4), and the ``faults`` group
passed at both:

.. code-block:: text

   signoff 1.6d: ame (block, asap7)
   PASS  faults       34 of 34 items passed, 151 s
   signoff 1.6d: ame_2lane (block, asap7)
   PASS  faults       37 of 37 items passed, 226 s

The state before and after is compared in the following table.

=====================================  ======================  ======================
Item                                   Before                  After
=====================================  ======================  ======================
survivors of draw 56 analysed          0 of 8                  8 of 8
draw 51's survivor 110                 open                    stopped
gating bench at four lanes             200 gates, 17 hold      200 gates, 17 hold
                                       assertions              assertions
gating bench at two lanes              expects 17 hold         117 gates, 11 hold
                                       assertions, 11 bound    assertions, passes
``faults`` group of the part           27 of 27 (R48)          34 of 34
``faults`` group of the derivative     --                      37 of 37
=====================================  ======================  ======================

5. Sign-off's simulator
=======================

Sign-off's simulator (Verilator) first failed the new bench in the
coverage check, for two reasons. A declaration inside an ``initial``
block added a scope to ``%m`` there, which left every gate without its
rule. The count preset was forced and released, and that simulator did
not keep the value. Commit c9154f5 holds the scope in the module and
writes the preset between clock edges. The bench then passed in both
simulators, at four and at two lanes.

6. Open
=======

Sign-off's mutation check runs the gating bench on a flattened design, in
which the bench's bound rules do not attach. These survivors therefore
still count as survivors in sign-off's tally. The release bars count the
design's testbench alone.
