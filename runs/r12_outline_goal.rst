..
   ==========================================================================
   r12_outline_goal.rst : locked outline goal checked on the signed-off layout
   ==========================================================================

=================================
R12 Outline goal on the die area
=================================

The locked limits gained a goal on ``die_area_um2`` of at most 49,100 um2,
the box of the L at the starting utilization of 54% (specification,
section 9). The locked file was copied into ``signoff/`` unchanged, and
the lock and goal items were run on the layout of R10 and R11, with the
groups that measure their figures (commit 8017d89):

.. code-block:: text

   signoff run signoff/ame.toml --only lock,goals,size,bench,placement -j 4

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_step_cycles=166 bench_lanes=4 synth_cells=58809 die_area_um2=49087
            core_area_um2=47152 cell_area_um2=10484 step_cycles_at_four_lanes=166

The die is 271.35 x 180.90 um, 49,087.2 um2, 12.8 um2 under the goal. A
first try with only ``lock,goals`` failed both goals, since no group that
measures their figures had run; that is the command's rule and not a
miss of the design. Every other group was left out of this run.
