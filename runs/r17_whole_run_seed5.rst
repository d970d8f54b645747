..
   ==========================================================================
   r17_whole_run_seed5.rst : whole run from a clean checkout, draw 5
   ==========================================================================

=======================================
R17 Whole run from a clean checkout, 5
=======================================

A clean clone of commit 42f86d9 rebuilt every stage and the hand-off
views and ran the whole sign-off with a draw of mutants and DRC windows
that no earlier run had used:

.. code-block:: text

   make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 5"

The layout came out equal to R10's (``final.def`` with SHA-256 f4ba2f30),
and the rebuilt hand-off views equal to the committed ones. The run took
30 minutes. The report ended as follows:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1122 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   FAIL  mutants      1 of 2 items passed, 1180 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 1 (all): rtl/ame_regs.sv:127: u_regs.hold_count_q[0] inverted
           note: survivor 2 (all): rtl/ame_seq.sv:297: u_seq.steps_q[9] stuck at 0
           note: survivor 9 (all): rtl/ame_src_store.sv:262: u_ref_load.stall_lane[0] stuck at 0
                 in '~stall_lane[lane]', in the logic of u_src_store.g_lane[0].u_gate_copy.enable
           note: survivor 10 (all): rtl/ame_window_address.sv:92: bit 0 of a constant inverted
                 in 'top_x < 16'sd0', in the logic of g_lane[2].u_lane.u_address.clamp_subblock
           note: survivor 20 (all): rtl/ame.sv:213: u_seq.clamp[2] stuck at 0
           note: survivor 108 (control): rtl/ame_src_store.sv:163: '~write_ptr_q[8]' stuck at 1
                 in 'take & ~write_ptr_q[8]', in the logic of u_src_store.ram_we_q
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 51 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ame (not signed off): 28 passed; failed: mutants; not applicable: lock,
                frozen, antenna, levels, record

Every other group passed (design, bench, coverage, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions), and so did every own check of ``make signoff``: four-state
reset on RTL and netlist, loop, gating, scan shift, equivalence (47 s),
clock skew at SS, TT and FF (clk 23.3, 16.7 and 14.4 ps), the skew fault,
floorplan, SLVT share (27.1%), and the hand-off checks and their faults.
``lock`` had nothing to compare in a clone, and ``record`` wrote figures
equal to those committed. DRC window draw 5 passed with 0 violations.

The new draw of mutants found the bench weaker than the default draw had
shown. Three survivors were answered with better tests:

- Survivor 10 turns lane 2's west clamp bound from ``< 0`` into ``< 1``.
  No case had a read that ends exactly on column 0 in every lane: where
  lane 2 read from column 0, the ``-x`` lane read one column past it and
  raised the flag anyway.
- Survivor 20 drops lane 2's clamp at the sequencer. No case had lane 2
  clamp alone.
- Survivor 2 holds bit 9 of the step count at 0. No run gave 512 steps.

The new cases of ``tests/cases/lane_edges.svh`` put an 8x8 CU, translated
by half a sample, exactly on each window edge and one sample past it, and
give two jobs in which only lane 2's candidate reads past row 71 (a
4-parameter zoom with ``v1 - v0 = -256``, and a 6-parameter one on its
second step). The cases were found with the reference model, candidate by
candidate, and carry hand-derived clamp flags. The patterns run now ends
with nine 8x8 jobs of 60 steps and checks STEPS past 512.

With them, draw 5 gave the following (``signoff run --only
mutants,coverage --seed 5``, work tree at 42f86d9 with the new tests):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 261 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/ame_regs.sv:127: u_regs.hold_count_q[0] inverted
           note: survivor 9 (all): rtl/ame_src_store.sv:262: u_ref_load.stall_lane[0] stuck at 0 ...
           note: survivor 10 (all): rtl/ame_window_address.sv:92: bit 0 of a constant inverted ...
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 108 (control): rtl/ame_src_store.sv:163: '~write_ptr_q[8]' stuck at 1 ...

Survivors 2 and 20 are caught (27 of 30, 90%; control 18 of 20). The
default draw still gives 29 of 30 with the gating bench (one survivor, the
stall at the cost register, R14).

Survivor 10 still stands. The same change made in every lane at once is
caught by two cases (``pos (3,30)`` of the clamp cases and ``pos (2,30)``
of the new ones, "field clamp got 1 expected 0"), so the check of the
flag works; but with the change in lane 2 alone the smoke run passes, so
lane 2's ``top_x`` is not 0 in the new west-edge case although the model
reads column 0 in every lane. The cause was not found in this run, and
the mutant is listed as open.

The other three survivors are left standing, each with its reason:

- Survivor 1 shortens or lengthens the register block's reset hold by one
  ``hclk`` cycle. The bench judges the register port only after the
  specification's minimum reset length, with margin.
- Survivor 9 lets lane 0's source copy gate open in a stall. The gating
  bench's stall rule would see it, but none of its runs stalls while a
  source word is being copied (R14 lists that group as never loaded
  outside reset).
- Survivor 108 lets the source store write past its last word. Only a
  source longer than the store, which the specification forbids, reaches
  it.
