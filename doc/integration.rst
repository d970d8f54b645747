..
   ==========================================================================
   integration.rst : Moulins-AME integration notes for the encoder core
   ==========================================================================

==============================
Moulins-AME integration notes
==============================

1. Hand-off
===========

The block is delivered as one hard macro, ``ame``, for each of the four
encoder cores. ``make handoff`` writes the views into
``build/ame/handoff/``. They are listed in the following table.

=====================  ====================================================
View                   Contents
=====================  ====================================================
``ame.gds``            routed layout with standard cells and macros merged
``ame.lef``            abstract with the L outline, pins and obstructions
``ame_<corner>.lib``   timing views at SS and FF, one session per corner
``ame.v``              gate netlist after scan stitching and routing
``ame_<corner>.spef``  extracted parasitics at SS and FF
``ame_func.sdc``       functional mode constraints
``ame_shift.sdc``      scan shift mode constraints
=====================  ====================================================

The views of one hand-off come from one routed database. Figures that
rest on the fakeram timing views are estimates, because those views are
typical-only models derated by 10%.

2. Outline and pins
===================

The outline is an L. The north-east corner of the bounding box, 40% of its
width by 45% of its height, belongs to the reference fetch engine: the
block has no rows, grid, wires or obstructions there, and the abstract
leaves it free. The pins are placed by interface as listed in the
following table.

====================================================  ========================================
Pins                                                  Edge
====================================================  ========================================
``ref_*``                                             the notch's west and south inner edges
``job_*``, ``src_*``, AHB-Lite ``h*``, ``clk``,        west edge
``rst_n``, ``scan_*``
``res_*``                                             south edge
``VDD``, ``VSS``                                      M9 mesh over the whole L
====================================================  ========================================

Signal pins and wires use M1 to M7. M8 and M9 carry the grid, so the core
can route over the block on M8 and above only where its own grid allows.

3. Clocks and resets
====================

``clk`` (1.188 GHz) and ``hclk`` (500 MHz) are asynchronous. The block
holds its own two-stage reset synchronizers and takes ``rst_n`` and
``hresetn`` asynchronously, with the minimum lengths of the interface
specification, section 8. Port timing is given against the mean clock
arrival at the port registers, so the core's clock tree must balance the
block's clock pins against its own sinks by the insertion delay that the
timing views give.

4. Timing budgets
=================

The block meets its port budgets as seen from outside: 295 ps of input and
output delay on the reference load, 380 ps on job and source, 420 ps on
the result and 1.0 ns on the AHB-Lite port, each in both directions, with
a BUFx4 driver and 3 fF of load. The reference-load pins sit next to the
fetch engine, whose own paths must fit the same 295 ps.

5. Power
========

The block takes VDD and VSS on its M9 mesh. The static drop inside the
block is held within 3% of the supply at the workload's power with 5 mW
for each 256x128 macro and 3 mW for the 256x64. The core's grid adds its
own drop above the block's pins, so the limit of the whole chain is shared
between the levels, and the core must keep its part within what remains.
With bumps on a 43.2 um pitch for each rail over the block, its own drop
is 2.58% on VDD and 2.92% on VSS at 103 mW (run R10). A core that feeds
the M9 pins from farther away must allow for that share.

6. Test
=======

Scan uses 16 chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk`` and chain 15 on ``hclk``. Both clocks run at 100 MHz in shift mode
with ``scan_en`` high. The scan flops have only an inverting output, so a
chain of odd length inverts the shifted data. ``build/ame/scan_chains.txt``
gives each chain's length, order and inversion for the tester.
