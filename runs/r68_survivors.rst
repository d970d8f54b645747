..
   ==========================================================================
   r68_survivors.rst : R68, survivors of release 1.6's draw 120
   ==========================================================================

==========================================
R68: survivors of release 1.6's draw 120
==========================================

1. Survivors
============

Sign-off's mutation check of release 1.6 (run R65, commit 5d7c7d4, draw
120) left three survivors of the whole set and one of the control set.
Each is listed in the following table with the unit that it changes and
its answer.

========  ==========  =========================  =============================================  ======================
Set       Survivor    Unit                       Change                                         Outcome
========  ==========  =========================  =============================================  ======================
all       3           rate pipeline              code length of corner 2's x distance takes     new rule, planted
                                                 bit 11 of the magnitude as bit 10
all       9           lane 3, affine vector      move direction stuck at down                   argued equivalent
all       29          lane 2, vertical filter    slot 4 gate of columns 0 and 1 without the     argued equivalent
                                                 stall
control   101         source store               read hold gate with its first-stall term       covered by R62
                                                 stuck at 1
========  ==========  =========================  =============================================  ======================

Each change is written as a patch in ``tests/faults/``. Only
``rate_length_bit_11`` is planted. The patches ``lane_down_always`` and
``slot_low_in_stall`` are kept as records, and they pass the gating check.

2. Results against the model
============================

Survivor 3 gives a distance from 2048 to 4095 a code length of 23 bits
instead of 25. No job of either bench put corner 2's x component that far
from its predictor, and the gating bench did not judge the results it
took. The gating bench now judges every result against the reference
model of the design's testbench, for the job, window and source offered
with its tag. The rule reads the ports alone, so it binds in the
flattened design of the mutation check as well.

The ``resets`` run of the gating bench ends with a rate ladder of 19
jobs. In job n, component c takes level L = (n + 3c) mod 19: its
distance to its predictor is zero at level 0 and has its top bit at bit
L - 1 otherwise, so each component takes every code length once. Every job has one step at corner 0 and six parameters,
so the distances of corners 1 and 2 add the same bits to all four
candidates. The lambdas are at least 0x8000, so two bits of rate move
every candidate's cost by at least 1 and a wrong length always changes
the winning cost. The run now simulates 10 us instead of 2 us, 0.9 s
instead of 0.3 s of wall time in Verilator on the flattened design.

3. Equivalent survivors
=======================

Lane 3's move direction (survivor 9). At four lanes lane 3 takes
candidate pass x 4 + 3, which is 3 in two bits for every pass. The step
registers' gate is open in the compute reset, so they hold 3 in every
state that reset reaches. Bit 0 of the candidate is therefore always 1,
and odd candidates move down. This is the argument of draw 71's survivor
28 (R62 record, section 3).

Lane 2's slot 4 gate without the stall (survivor 29). The queue fills only
with a job's result. The result is pushed at least two edges after the
last SATD of the job's last step, and that SATD is registered at the edge
where the last subblock pulse leaves the lane. The walk ended before
that, so the lane's run term (walk active or a pulse set) is low before
every stall begins. It stays low until the next step start, which no
stall admits. This extends the argument for lane 2's first-flag gate
(R56 record, section 3) from the walk to the pulses. The slot gate's cell
rule would fail on any opening in a stall, in the flattened design too,
and it passed in every run.

Source read hold gate with its first-stall term stuck at 1 (survivor
101). The gate then opens whenever the read flag is high in a stall. R62
answered the loss of the whole term (draw 71, survivor 2) with the fact
that the read flag is never high in a stall out of reset, and that fact
covers this change as well. Every run of the gating bench reports that
the gate never loaded out of reset, and its cell rule (at most the first
stalled cycle) would fail on a second opening.

4. Checks
=========

The commits are 38dcf14 (rule and ladder), 5fdb3bd (patches) and e9b316b
(planted fault). The runs are listed in the following table.

====================================  ===========================================  ======================================
Design                                Simulator (``make gating-check``)            Verilator
====================================  ===========================================  ======================================
unchanged RTL                         both runs pass                               both runs pass
``rate_length_bit_11`` on the RTL     ``resets`` fails                             ``resets`` fails
R65's flattened design, no mutant     --                                           both runs pass
R65's flattened design, mutant 3      --                                           ``resets`` fails
R65's flattened design, 9, 29, 101    --                                           both runs pass
``lane_down_always``,                 both runs pass                               --
``slot_low_in_stall``
====================================  ===========================================  ======================================

Each failure reads "result 0x20 has cost 1247, the model gives 1248". The
flattened runs used R65's own mutated netlist with the new bench, built
with sign-off's options. The unchanged design's ``resets`` run judged 20
results and ``stalls`` 16.

5. Planted fault
================

``rate_length_bit_11`` is a ``[[fault]]`` of the part's sign-off
configuration and stands in ``make check-faults``. The derivative's
configuration is built from release 1.5's commit and does not take it.
``signoff run signoff/ame.toml --only faults`` passed 34 of its 39
items, ``rate_length_bit_11`` among them with its message. The other five
(``floorplan_signal_layers``, ``slvt_share``, ``scan_chain_length``,
``spare_reach`` and ``clock_skew_port_register``) need a built layout
(``build/ame/final.def`` and its neighbours), which this work tree does
not hold, and they failed without their faults. They are unchanged since
R62. ``make check-faults`` needs the same layout, so the new fault was
also run by its steps alone, and the gating check stopped on it with its
message.

6. Open
=======

The mutation check was not run again, so draw 120's score of 90.0% and
95.0% still stands in R65. Survivor 3 alone is expected to move, to 28 of
30 in the whole set. Components 0 and 1 reach the ladder's lengths only
as corner 0's own vector, which moves two of the four candidates, so a
wrong length there shows only where it changes the winner or its cost.
