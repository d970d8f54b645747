..
   ==========================================================================
   r01_first_synthesis.rst : first synthesis, cells by unit and LANES
   ==========================================================================

==========================
R01 First synthesis
==========================

The whole RTL at ``LANES`` = 4 was synthesized at SS with LVT and SLVT
cells, registers kept, and the ``func`` constraints (``make synth``). The
cells by unit are given in the following table.

==================  =========  ======  ======  ======  ========
Unit                Instances  Cells   Flops   Macros  Area um2
==================  =========  ======  ======  ======  ========
``ame_lane``        4          51,337  8,660   8       18,313
``ame_rate``        1          2,812   550     0       392
``ame_compare``     1          1,025   240     0       151
``ame_seq``         1          952     443     0       178
``ame_ref_load``    1          871     695     0       215
``ame_res_queue``   1          855     295     0       145
``ame_src_store``   1          664     325     1       810
``ame_regs``        1          520     306     0       109
``ame_reset_sync``  3          9       6       0       2
top                 1          667     0       0       42
total                          59,712  11,520  9       20,356
==================  =========  ======  ======  ======  ========

A lane is 12,834 cells, so two lanes would give about 34,000 cells and four
lanes 59,700. Four lanes come nearest to the planned 50,000 and are kept.
The count lies within the sign-off ceiling of 100,000 and within 1.5 times
the planned size. SLVT cells were 25.5% of the netlist.

At the starting utilization of 54%, the L needs about 37,700 um2, which
gives a 3:2 box of about 262 x 175 um. That is 11 um short of two bands of
upright lane tiles, so the floorplan had to change (R02, R05 and the
design review's finding 18).
