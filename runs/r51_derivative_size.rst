..
   ==========================================================================
   r51_derivative_size.rst : R51, first synthesis, size and layout at two lanes
   ==========================================================================

=====================================================
R51: two-lane derivative, first synthesis and size
=====================================================

1. Synthesis
============

The RTL at ``LANES`` = 2 was synthesized with the part's script and
constraints (``make LEVEL=ame_2lane synth``). The figures below were read
from the synthesis reports of both levels at commit 1e92382,
``build/ame/synth_units.txt`` and ``build/ame_2lane/synth_units.txt``.
The cells by unit are given in the following table, the part first.

==================  =========  ======  ======  ======  ======  ======  ======  ========  ========
Unit                Instances  Cells   Cells   Flops   Flops   Macros  Macros  Area um2  Area um2
                    part, 2    part    2-lane  part    2-lane  part    2-lane  part      2-lane
==================  =========  ======  ======  ======  ======  ======  ======  ========  ========
``ame_lane``        4, 2       56,104  28,370  8,732   4,366   8       4       19,098.3  9,582.1
``ame_rate``        1, 1       2,791   2,702   556     556     0       0       392.6     385.2
``ame_compare``     1, 1       964     980     240     240     0       0       148.4     149.3
``ame_seq``         1, 1       955     913     443     443     0       0       179.2     174.5
``ame_ref_load``    1, 1       871     589     695     419     0       0       214.7     133.0
``ame_res_queue``   1, 1       891     871     295     293     0       0       145.6     144.2
``ame_src_store``   1, 1       669     588     325     245     1       1       810.1     786.4
``ame_regs``        1, 1       529     514     307     307     0       0       109.8     108.9
``ame_reset_sync``  3, 3       9       9       6       6       0       0       1.9       1.9
top                 1, 1       644     642     0       0       0       0       42.9      39.6
total                          64,427  36,178  11,599  6,875   9       5       21,143.5  11,505.1
==================  =========  ======  ======  ======  ======  ======  ======  ========  ========

The cell counts and areas include the macros, at their Liberty area of
1,375.9 um2 for each 256x128 and 688.0 um2 for the 256x64. Without them
the derivative has 36,173 cells and 5,313.4 um2 of standard cells,
against the part's 64,418 cells and 9,448.1 um2. A lane is about the
same size in both (14,185 against 14,026 cells), and the reference load
loses its two write register sets of lanes 2 and 3. SLVT cells were
28.4% of the netlist (the part's 31.2%).

The design bench passed ``smoke``, ``random``, ``stalls`` and
``workload`` on the RTL at two lanes (commit 7329b84,
``build/ame_2lane/checks/``):

.. code-block:: text

   test workload seed 12 clk 0.842 ns hclk 2.000 ns
   workload: 2-step latency 623 cycles, 6-step latency 1863 cycles
   FIGURE step_cycles 310
   FIGURE lanes 2
   test workload: 16 results checked, 0 mismatching, 0 errors, 22323 clk cycles
   BENCH PASS

Scaled to four lanes the step is 310 x 2 / 4 = 155 cycles, within the
locked bound of 176.

2. Size
=======

The floorplan sized the L by the part's rule (specification, section
13.4). The macros count by their outlines, 4 x 16.72 x 84.0 + 16.72 x
42.0 = 6,320.2 um2, so cells and macros are 11,633.5 um2 and need
21,543.6 um2 of L core at 54%. The box grew two rows at a time. At
136.62 um high it gave 21,477.9 um2 of core, and the next step stopped
the growth:

.. code-block:: text

   Outline 205.740 x 137.160 um, notch from (123.120, 75.060), L core 21625.9 um2
   Cells 5313.4 um2, macros 6320.2 um2, starting utilization 53.79%

The die is 205.74 x 137.16 um less its 82.62 x 62.10 um notch,
23,088.6 um2, which the derivative's sign-off configuration bounds with
the goal ``die_area_um2`` at most 23,100.

3. First layout
===============

The derivative was laid out from its netlist to GDS with the row
arrangement (``make LEVEL=ame_2lane gds``, commit 1e92382), in under
five minutes on four threads. Global routing ended without overflow, on
which the flow stops. The flow's figures at each stage are given in the
following table, with setup at SS and hold at FF on ``clk`` in ps and
the skew of ``clk`` at SS.

==============  ======  ========  =====  =====  =====  =====
Stage           Cells   Area um2  SLVT   Setup  Hold   Skew
==============  ======  ========  =====  =====  =====  =====
detailed place  42,339  6,199.3   29.5%  +37.2  +4.0   --
clock tree      42,341  6,427.6   30.3%  +18.9  +9.8   16.4
global route    43,443  6,524.1   29.5%  +14.7  +10.0  25.3
detailed route  43,443  6,524.1   29.5%  +19.6  +8.0   19.6
spares          43,919  6,584.6   29.2%  +19.6  +8.0   19.6
==============  ======  ========  =====  =====  =====  =====

No path failed at any stage, and no slew, capacitance or fanout limit
was broken. The spare stage placed 28 clusters of 16 spares at the
part's share of 1%, none added for reach, and the farthest register lay
31.79 um from a cluster's centre (reach 40 um). The detailed route ended
with the 282 notch markers that every route of an L of this project
shows (tools/README.rst, section 4), here on the 141 reference pins of
the notch's inner edges, and no other.

The part was rebuilt from the same commit, and its routed DEF is
byte-equal to release 1.4's (SHA-256 963a4f6c).

4. Not checked
==============

The layout was not signed off. Timing on extracted parasitics, the DRC
deck, the drop, power, the equivalence proof, the netlist simulations,
the gating bench at two lanes and the derivative's floorplan check
remain for its sign-off (design review, section 5).
