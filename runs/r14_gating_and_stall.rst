..
   ==========================================================================
   r14_gating_and_stall.rst : gating rule and stall hold checks
   ==========================================================================

======================================
R14 Gating rule and stall hold checks
======================================

R10 passed the mutants check with two survivors, both in clock gate
enables: the rate register group's gate held open
(``rtl/ame_rate.sv:54``) and the stall ignored at the winning cost
register (``rtl/ame_compare.sv:140``). Neither changes a port, so the
design's bench cannot see them. The gating testbench
(``tests/gating/ame_gating_tb.sv`` with ``tests/gating/ame_gating_rules.sv``)
now checks the rule of the specification, section 5, on all 144 clock gates
of the block, in 58 groups, and holds the stall to the one-job argument of
R04 with an assertion.

1. Gating rule
==============

Each gate is checked at two levels. A group rule, bound into every module
that holds a gate, requires the gate to open at an edge exactly when, in
the cycle before, the group's own enable was high and its stall copy low,
or its reset was high. A probe bound into the kit's clock gate cell counts
the gate's pulses, and the testbench judges them against what the ports
show. The mutants check simulates a flattened netlist, in which only the
cells and the ports keep their names. The group rules do not bind there,
so the cell rules alone must catch a gating mutant. The cell rules are
listed in the following table.

================  ============================================================
Rule              Gates
================  ============================================================
reset             every gate with a reset term is open in each cycle of that
                  reset, as the reset pins give it after their synchronizers
stall             every group qualified by the stall is closed in a stall
                  cycle, and the free-running ones are open in every other
job               rate, minimum network, step and busy counts, source reads
                  and 12 lane groups are closed while every job taken has
                  its result at the port
port              descriptor, reference and source words, result count and
                  address phase open exactly on their transfers
stall edges       read data hold, read stall flag and source stall flag open
                  exactly in the first, changing or trailing stalled cycles
================  ============================================================

The stall of a cycle is read from the gate of the stall-cycle count, and
the testbench checks that count against the register STALL_CYCLES at the
end of each run. A cell without a row in the gate table, a row without a
cell, or a gate without its group rule where the hierarchy is kept, fails
the run. The two runs and what they judged are listed in the following
table (RTL, as the sign-off command simulates it).

=================  ====  =======  =======  =====  ======  =======================
Run                Jobs  Results  Stalled  Idle   Reset   Gate-cycles judged
=================  ====  =======  =======  =====  ======  =======================
``test=stalls``    7     7        143      268    12      546,082
``test=resets``    4     1        42       506    44      350,172
=================  ====  =======  =======  =====  ======  =======================

The stall run fills the queue behind an illegal job and again with the
next window half loaded. The reset run resets the compute domain in the
middle of a job and in a stall, and the fabric domain in a stall. Each run
takes 0.1 s. Two groups never loaded out of reset: the register block's
reset hold count and the source read hold, which needs a stall during a
source read.

2. Stall hold assertion
=======================

The assertion ``no_stall_while_holding`` (module ``ame_gating_hold``,
instance ``u_gating_hold``) fails if a stall copy is high while its region
holds job data. It is bound into every lane, which holds data from the
step start it is given until its SATD is valid, and into the sequencer,
which holds the job from the descriptor's edge until its result is pushed.
That span covers the compare stage's load, its decisions and the push that
reads the winning set. The assertion held in both runs.

The argument behind it is as follows. A descriptor is taken only with the
stall low, so the queue then holds at most one result. The only push of a
job comes at its end, and the busy flag falls with it. While the job is
inside, the queue can therefore only drain, and the stall, which is the
registered "queue holds two results", stays low. Since the load and the
decisions of the compare stage lie within that span, survivor 2 changes no
register in any reachable state. The mutants check still counts it, as its
prover did not decide within its minute.

3. Planted faults
=================

Each check was seen to fail on a planted fault, as the following table
gives. Both patches are in ``tests/faults/``, and the failures are those of
the stall run on the RTL.

========================  =========================================  ==========================================
Patch                     Fault                                      Failure seen
========================  =========================================  ==========================================
``gate_rate_open``        the rate group's gate enable tied high,    ``u_rate.u_gate_rate (rate pipeline)
                          as survivor 1                              opened with no job in the block``, in
                                                                     3,799 gate-cycles
``start_ignores_full``    the stall register set from this cycle's   ``no_stall_while_holding`` in ``u_seq`` at
                          level, so it rises a cycle late and a      1394 ns
                          descriptor is taken into a full queue
========================  =========================================  ==========================================

The reset run stops on the first fault too (2,818 gate-cycles) and passes
with the second, which needs a descriptor waiting as the queue fills. In
the project's simulator the second fault also opens the busy count's gate
in a stall, which the cell rules report.

On the flattened netlist of the mutants check, with no mutant on, both
runs pass from a start of zeros and of ones. With survivor 1 on they fail
in 411 and 548 gate-cycles on the cell rules alone.

4. Mutants
==========

``signoff run --only mutants`` with the gating testbench as an extra bench
took 219 s on 4 jobs and drew the same 54 mutants as R10. The figures are
compared in the following table.

=======================  ================  ================
Draw                     R10               R14
=======================  ================  ================
all modules              28 of 30 (93.3%)  29 of 30 (96.7%)
control logic            20 of 20 (100%)   20 of 20 (100%)
survivors                1, 2              2
=======================  ================  ================

Survivor 1 was caught by ``ame_gating_tb`` in ``test=resets,seed=2``.
The design's bench alone still catches 28 of 30.

5. Open items
=============

An extra bench does not count at a release, so the release figure stays
at 28 of 30 until the main bench can see a gate, which its ports do not
allow. Survivor 2 stays a survivor of the count. The assertion checks its
argument in simulation only, and no proof was run. The planted faults are
judged by sign-off as ``[[fault]]`` entries through ``make gating-check``.
The testbench was not run on the synthesized or final netlist.
