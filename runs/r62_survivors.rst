..
   ==========================================================================
   r62_survivors.rst : R62, release 1.5's mutant survivors answered
   ==========================================================================

=========================================
R62: release 1.5's mutant survivors
=========================================

1. Survivors
============

The mutation draws of release 1.5 were run again on commit ade8b82 with
``signoff run CONFIG --only mutants``: draw 115 of the derivative (R57),
draw 71 of the part (R58), and the default draw of each, which is the
draw of the release bars (R59, R60). The command refuses ``--release``
with ``--only``, so the default draws ran without it. Their survivors
match those of the records. Each survivor is listed in the following
table with the unit that it changes and its answer. Survivors of the
default draws are numbered as in R59 and R60 in that order.

=========  ==========  ==========================  =============================================  ======================
Draw       Survivor    Unit                        Change                                         Outcome
=========  ==========  ==========================  =============================================  ======================
115        16          lane 0, window read         macro B enabled without the stall term         new rule
115        95          lane 0, window address      read flag stuck at 1                           new rule, planted
115        102         result queue                push taken without the hub's stall copy        argued equivalent,
                                                                                                  proved
71         2           source store                read hold gate without its first-stall term    argued equivalent
71         10          register port               request synchronizer's first flop out of the   new rule, planted
                                                   compute reset
71         28          lane 1, affine vector       up sum with bit 0 of the component stuck at 1  argued equivalent
71         101         source store                phase count steps on at the last read          new rule, planted
default    2, 1        minimum network             winning cost gate without the stall            argued equivalent
default    4, 3        rate pipeline               window count reset to 8, not 0                 argued equivalent
default    103, 105    rate pipeline               scaled rate written at every digit             planted, open
default    104, 109    lane 0, lane 3              subblock pulse gate held open                  existing rule
=========  ==========  ==========================  =============================================  ======================

A new rule is one that now stops the survivor in the flattened design of
the mutation check. An open survivor is stopped only where the hierarchy
is kept (section 6). A planted survivor is a patch in ``tests/faults/``
and a ``[[fault]]`` of both sign-off configurations. The patches of the
equivalent survivors are kept there as records and are not planted.

Survivors 104 and 109 survive the design's bench alone, which is all
that the release bars count. The gating bench's cell rule for the pulse
gate catches both in the mutation check, and the planted fault
``pulse_shift_idle`` makes the same change.

2. Rules at the pins
====================

Sign-off's mutation check reads the RTL, flattens it into one module
``ame`` and writes the mutated design out as a netlist. Every net of that
netlist has a generated name, and only the cell instances keep their
hierarchical names, as escaped identifiers: the 200 clock gate cells at
four lanes and the nine macros. The gating bench is built against that
netlist with the RTL files beside it, so ``ame_seq``, ``ame_lane`` and
the other units still exist as modules but have no instance below
``dut``. Each rule bound to such a module therefore binds nowhere, and
the bench reports the design as flattened. The probes bound to the clock
gate cell, and the cell rules that read them, were the only rules that
judged there.

The gating bench now also binds a probe to each macro model, which keeps
its module name in the netlist, and judges three rules from the macros'
pins, the clock gate cells and the ports alone. They are listed in the
following table.

================================  ==================================================================
Rule                              Requirement
================================  ==================================================================
window macro pins                 A window macro is never enabled in a stall, and a read (enable
                                  without write) follows an edge at which its lane's address gate
                                  opened out of reset.
source macro address              After a step's 4 x rows x columns reads the source macro's address
                                  pins hold until the macro is enabled again or a descriptor is
                                  taken.
request synchronizer              The acknowledge and compute CTRL copy gates stay closed at the
                                  first two clk edges after the compute reset.
================================  ==================================================================

The first two restate the window macro rule and the source read end rule
where the hierarchy is lost. The third is a cell rule of both forms: the
request crosses two flops that the compute reset clears, so a handshake
left open through that reset reaches the acknowledge no sooner than the
third edge. The pins of one cycle are judged at the next falling edge,
once that cycle's stall is known from the stall-cycle count's gate.

Rules on internal registers cannot be rebuilt this way, since no name of
an internal register survives. These are the group rules, the hold
assertions, the read data hold, the walk codes, the settled rates, the
count preset and the rate window. Survivors 103 and 105 show only in the
settled rates, so the mutation check keeps counting them. Only the
project's gating check (``make gating-check``) stops them. Release bars
count the design's own bench alone, so no rule of the gating bench counts
there in either form.

3. Equivalent survivors
=======================

Push without the hub's stall copy (115, 102). The push flag is a control
hub register, whose clock gate is closed in a stall. It is set only at
an edge out of a stall, where the queue holds one result or none, and
cleared at the next edge, where its push brings the count to at most two.
The flag is therefore never high while the queue is full, and the
dropped term is 1 in every state that reset reaches. A k-induction proof
(``tests/formal/ame_queue_push.sby``, tasks ``part`` and ``derivative``)
shows this for the hub and the queue with every other input free, so it
holds whatever the lanes and the ports do. Both tasks pass. A hub whose
push flag is not cleared fails at step 9. The equivalence proof of the
whole block against a cost register without its stall term, which rests
on the same one-job rule, ended undecided three times (R21 record), so
this proof takes the hub and the queue alone.

Source read hold gate without its first-stall term (71, 2). The term
needs the read flag high in a stall. The block holds one job at a time,
and the queue fills only with that job's result, after its last source
read, so the term is never true out of reset. Every run of the gating
bench reports that the gate never loaded out of reset.

Lane 1's up sum (71, 28). A lane takes the candidates pass x ``LANES``
plus its own number, odd for lane 1 at both lane counts, and odd
candidates move down. The register that holds the moved component is
read only after a step start has loaded it.

Winning cost gate without the stall (default 2 and 1) and the window
count's reset value (default 4 and 3). These are release 1.1's and
release 1.3's survivors, with the same answers (R21 and R35 records). No
descriptor is taken and no decision is made in a stall, and the rate
gate stays closed until the first step start loads the count.

4. Checks
=========

The commits are 8e0ef36 (rules), 8ea89aa (proof), 0bf2b90 (patches) and
1802c84 (planted faults).
Each new rule and planted fault was run at both levels in the simulator
(``make gating-check`` on the patched RTL) and in Verilator, with the
results in the following table.

=========================  ====================  =====================  ======================================
Fault                      Simulator             Verilator, RTL         Verilator, flattened
=========================  ====================  =====================  ======================================
``read_valid_stuck``       fails at both         fails at both          fails: draw 115 (95), own copy at four
                                                                        lanes
``macro_b_in_stall``       fails at both         fails at both          fails: draw 115 (16)
``request_sync_unreset``   fails at both         fails at both          fails: draw 71 (10), own copy at two
                                                                        lanes
``source_end_phase``       fails at both         fails at both          fails: draw 71 (101), own copy at two
                                                                        lanes
``rate_every_digit``       fails at both         fails at both          not bound
=========================  ====================  =====================  ======================================

Verilator stops at the first failed assertion, so on the RTL the bound
rule ends each run before the pin rules judge. The flattened copies were
made from the patched RTL by the same steps as sign-off's (read,
flatten, write a netlist) and run with the gating bench alone. The unchanged design passed everywhere, including the
mutation check's own run without a mutant. The three record patches
pass the gating check at both levels.

The mutation scores before and after the new rules are compared in the
following table.

===================  =========================  =========================
Draw                 Before                     After
===================  =========================  =========================
115, derivative      29 of 30, 18 of 20         30 of 30, 19 of 20
71, part             27 of 30, 19 of 20         28 of 30, 20 of 20
default, derivative  28 of 30, 19 of 20         28 of 30, 19 of 20
default, part        28 of 30, 19 of 20         28 of 30, 19 of 20
===================  =========================  =========================

The default draws do not move, since their survivors are equivalent or
show only in the settled rates. The design's bench alone caught 96.7% and
75.0% of draw 115, 86.7% and 90.0% of draw 71, and 93.3% with 85.0% or
90.0% of the default draws, as before.

5. Planted faults
=================

The four new faults are ``[[fault]]`` entries of the part's sign-off
configuration and stand in ``make check-faults``. ``signoff run
signoff/ame.toml --only faults`` passed each of them with its message,
and so did the derivative's run, made while the derivative still built
from this tree. Since then the derivative is made from release 1.5's
commit in a checkout of its own, with release 1.5's gating bench and
planted faults, so the four entries were taken out of its configuration;
the rules themselves were run at two lanes as the table of section 4
gives. The part's run passed 33 of 38 items and
the derivative's 33 of 41. The other five and eight need a built layout
(``build/ame/final.def`` and its neighbours), which the work tree of
these runs did not hold, and ``make check-faults`` needs the same. Those
faults are unchanged since R59 and R60, where both groups passed.

6. Open
=======

Survivors 103 and 105 of the default draws, the scaled rate written at
every digit, still count in the mutation check. The settled rate
assertion that stops them reads ``scaled_q``, a register whose name the
flattened design does not keep, and no cell pin shows the change. The
rates that the cost adders load are right, so neither the design's bench
nor a pin rule can see it. ``make gating-check`` and the planted fault
``rate_every_digit`` stand in.
