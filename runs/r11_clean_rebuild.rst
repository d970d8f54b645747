..
   ==========================================================================
   r11_clean_rebuild.rst : sign-off repeated from a clean clone
   ==========================================================================

========================================
R11 Sign-off repeated from a clean clone
========================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit 0e7ed5c,
with an empty build folder, so every stage was rebuilt from the committed
files before the sign-off command ran. The rebuilt layout gave the same
figures as R10, and the ``record`` item held every one of them to
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=58809 cell_area_um2=10484 power_mw=103.11 period_ns=0.842
            setup_slack_ns=0.017806 hold_slack_ns=0.007776 step_cycles_at_four_lanes=166
   SIGNOFF PASS ame: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks then passed on the rebuilt layout, the floorplan
and SLVT checks among them (32 of 32 floorplan checks, SLVT 27.1%). The
``lock`` item was not applicable in the clone, which has no copy of the
locked limits beside it; it passed in R10 in the working repository.

The DRC check judges a sample of 107 of the die's 532 windows. Three
further draws on the same layout (``signoff run --only drc --seed N`` for
N = 2, 3 and 4) passed as well, so four draws in all, which can overlap,
found no marker outside the rules that stock blocks break.
