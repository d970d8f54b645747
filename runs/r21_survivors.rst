..
   ==========================================================================
   r21_survivors.rst : surviving mutants of draws 5, 6 and the default
   ==========================================================================

=======================================
R21: surviving mutants of draws 5 and 6
=======================================

1. Causes
=========

Seven survivors stood after R14, R17 and R18. Each was first traced to the
reason the design's testbench missed it. One is a weak test, and six change
nothing at the ports under inputs that the interface specification allows.

- Lane 2's west clamp bound (draw 5, survivor 10). The mutation tool reads
  the RTL after width reduction, which leaves ``top_x < 16'sd0`` with a
  one-bit signed constant. Bit 0 inverted gives ``top_x < -1``, not
  ``top_x < 1`` as R17 assumed, so the mutant misses a read that starts
  exactly one column past the west edge. In every case that had such a
  read in lane 2, lane 1 or lane 3 read the same column and raised the
  flag anyway.
- The register block's hold count (draw 5, survivor 1). A transfer is held
  for a second cycle only if its address phase is sampled at an edge where
  ``hresetn`` is low, which AHB-Lite forbids. Under legal traffic a held
  transfer waits exactly one cycle, and the mutant differs from the second
  held cycle on. The testbench allowed up to four wait states there.
- Lane 0's source copy gate in a stall (draw 5, survivor 9) and the stall
  at the winning cost register (default draw). Both load only while a job
  is in the block, and the one-job rule of R14 keeps the stall low then.
- The source store's write past its end (draw 5, survivor 108). The write
  pin changes only in a cycle in which the macro is not enabled, because
  the store takes no word while its read schedule runs.
- Lane 2's read hold on the inverted clock (draw 6, survivor 11). The hold
  then loads on the falling edge of the same cycle, from data and an
  enable that change only on the rising edge, and its only reader is
  closed in that cycle. In zero-delay simulation nothing differs.
- Lane 0's first-row condition of the walk (draw 6, survivor 106). The
  mutant loads the walk's height code at each subblock end instead of at
  the walk's start. The code is first needed at the end of the first row,
  which is never the first subblock, since every CU is two subblocks wide.

2. Answers
==========

The clamp case "lane 2 alone one column past the west edge" in
``tests/cases/lane_edges.svh`` gives a two-step 4-parameter job in which
only candidate 2 of the second step reads column -1. Its result was
derived by hand and agrees with the model.

The testbench now requires exactly one wait state for a transfer whose
address phase is sampled at the first edge after ``hresetn`` rises, and
none at the second edge, which ``test=rst_fabric`` places behind a transfer
to another slave. The other five survivors are argued equivalent, each with
an assertion of the gating testbench that states its argument. Each check
was seen to fail on a planted fault in ``tests/faults/``, as the following
table gives.

=======================  ===================================  =============================================
Patch                    Check                                Failure seen
=======================  ===================================  =============================================
``fabric_reset_late``    exact wait states (design bench)     ``AHB write 0x004: 2 wait states, expected 1``
``lane_stall_on_level``  ``no_stall_while_holding``, lanes    ``GATING stall while a lane holds job data``
                         and source store                     (4 times), ``... the source store ...`` (48)
``source_open_early``    ``no_take_while_reading``            ``GATING source word taken while the source
                                                              store reads``
``gate_clock_inverted``  gate edge rule of the cell probe     ``g_lane[0].u_lane.u_read.u_gate_hold pulsed
                                                              while its clk was low`` at 5.062 ns
``walk_row_end_early``   ``walk_height_known``                ``GATING walk reached a row end at its first
                                                              subblock or lost its height code``
=======================  ===================================  =============================================

The edge rule sits in the probe bound into the kit's clock gate cell, so
it also runs on the flattened netlist of the mutants check, where it
catches survivor 11. The other assertions bind only where the hierarchy is
kept, so their mutants stay survivors of the count.

The cost register was taken to the equivalence tool: the RTL against a
synthesized copy with the stall left out of the gate enable, both from the
compute reset (``make cost-proof``). All three attempts ended undecided,
so no proof stands. The first, on both clocks, reported:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 773 s; no-ticks ...
   diagnosis: points that differ ... (1): u_compare.u_gate_cost.u_icg:input
   diagnosis: no trace: no run was found that reaches a case in which the
   designs part; 7198 registers of the golden stayed unknown

The second and third, on ``clk`` alone with the fabric side held in reset
and the gate read as an enable, ended the same way after 1052 s and 972 s
with 7362 registers unknown (the third is the make target's own run). The
enables differ only in states with the stall high during the load or a
decision. Excluding those needs the one-job invariant, which spans the
sequencer, the result queue and the lanes' SATD timing. The tool takes no
assumption to state it with, and its search did not find it in its budget.
The survivor stays argued, with ``no_stall_while_holding`` as its check.

3. Mutants
==========

The three draws were run with ``signoff run signoff/ame.toml --only
mutants --seed N -j 4``, and once more each after the last edits to the
testbenches (a comment and the clock name in one message), with the same
verdicts: draw 5 in 336 s and 307 s, draw 6 in 287 s and 297 s, and the
default draw in 290 s and 285 s. The figures are compared in the
following table, with the gating testbench counted and, in brackets, by
the design's testbench alone, which is what binds at a release. The
"before" figures are those of R17, R18 and R19.

=============  ====================  ====================  =================================
Draw           Before                After                 Survivors after
=============  ====================  ====================  =================================
5, all         27 of 30 (27)         28 of 30 (28)         1, 9
5, control     19 of 20 (18)         19 of 20 (18)         108
6, all         29 of 30 (28)         30 of 30 (28)         none
6, control     19 of 20 (18)         19 of 20 (18)         106
default, all   29 of 30 (28)         29 of 30 (28)         2
default, ctrl  20 of 20 (20)         20 of 20 (20)         none
=============  ====================  ====================  =================================

Survivor 10 of draw 5 is caught by ``test=smoke,seed=1``, and survivor 11
of draw 6 by the gating testbench in ``test=resets,seed=2``:

.. code-block:: text

   GATING violation at 5.062 ns: g_lane[2].u_lane.u_read.u_gate_hold pulsed while its clk was low

The report lines were:

.. code-block:: text

   draw 5   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
            control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   draw 6   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   default  all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
            control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The design's testbench gains no catch from the equivalence arguments, so
draw 5 reads 28 of 30 at a release and draw 6 and the default draw stay at
28 of 30. The bench group (``--only design,bench,coverage``) passed with
all twelve runs, 2.8 s of RTL simulation, lines 99.6% and branches 97.9%.

4. Not run
==========

The gatesim check was not run, so the exact wait-state rule has not been
seen on the synthesized and final netlists. ``make check-faults`` was not
run whole, since its first steps read the placed layout. Its new part was
run step by step with the same commands: each gating fault through
``make gating-check`` on a patched copy of the RTL, and the fabric reset
fault through ``make bench-check``. The ``[[fault]]`` entries were checked
by ``signoff validate`` only. The equivalence proof of the cost register
ended undecided and is a failure. Since it never passed, it was not run on
a planted difference.
