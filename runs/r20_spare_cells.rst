..
   ==========================================================================
   r20_spare_cells.rst : R20, spare clusters on the release 1.0 database
   ==========================================================================

=================================
R20: spare cells for release 1.1
=================================

1. Choice of the way
====================

Release 1.0 had no spare cells, so no change to its function could be
made on metal alone. The spares were added into the gaps of the routed
release 1.0 database (``eco.odb``) by a new stage, ``flow/spares.tcl``,
rather than at placement with a new closure. The routed 1.0 layout has
timing, drop, DRC and the hand-off views signed off, and 45% of its row
sites hold fill and decap cells, so there is room for 1% more cells
without moving any. Adding the spares at placement would have reopened
every stage from global placement with a new clock tree, repair and
route, for no gain in the spares' reach. The stage keeps every 1.0 cell,
wire, pin and clock buffer, so ``[frozen]`` can hold the new layout to
the old database.

2. Stage
========

The stage counts 70,125 functional cells (all but fill, decap and taps),
which at 1% and 16 spares a cluster asks for 44 clusters. The cluster
centres follow the 11,536 registers: farthest-point seeds, then twelve
rounds of nearest-centre means. One register of lane 3, 36.5 um from the
nearest centre, got a 45th cluster, since a centre may drift by up to
4 um as its cells are placed. The log gives the steps.

.. code-block:: text

   SPARES: 70125 functional cells, 11536 registers; 44 clusters of 16 spares at a share of 0.010
   SPARES: 20 channel mouths kept free
   SPARES: register at (191.40, 96.80) 36.49 um from a centre, one added
   SPARES: 45 cluster centres, 1 of them added for reach
   SPARES: 765 cells placed in 45 clusters, 959 fill cells removed
   SPARES: farthest register 35.81 um from a cluster centre (reach 40.0)

The first try used a reach of 30 um. Registers in the 6.7 um gaps
between the stacked macros of lanes 1 and 2 lie wholly inside channel
mouths, and the nearest point outside them was 27 um away, beyond the
30 um less the 4 um margin, so the stage stopped. The specification's
reach is 40 um. The incremental global and detailed routes added the 45
tie nets alone. The detailed route ended with the 282 notch markers of
every 1.0 route and no other.

3. Checks
=========

``make check-spares`` on the final DEF passes 8 of 8. The spare reach
fails as it should when the reach is set to 10 um, which is the planted
fault ``spare_reach`` of the sign-off configuration.

.. code-block:: text

   PASS  cluster mix                45 clusters of 16 and a tie
   PASS  spare count                720 spares, 45 clusters; 44 needed for 1.0% of 70125 cells
   PASS  spare inputs tied          every input on its cluster's tie cell
   PASS  spare outputs free         no output drives a net
   PASS  channel mouths free        20 mouths of 8.0 um
   PASS  spare reach                11536 registers, farthest 35.81 um (u_ref_load.g_lane\[1\].data_q\[111\]$_DFF_P_), 0 beyond 40.0 um
   PASS  spares in both arms        36 west of x = 162.432 um, 9 east

   FAIL  spare reach                11536 registers, farthest 35.81 um (...), 5591 beyond 10.0 um

The floorplan check at first failed its two scan items on the 45 spare
flops, which stand in no chain and whose scan enable is tied low. It now
leaves the spares out of the chain count and reports them apart (32 of
32 pass).

The first sign-off try of ``structure`` stopped in netlist reading,
because each tie net shared its name with its tie cell
(``spare_c00_tie``). The nets are now ``spare_cNN_low``. The first try of
``frozen`` stopped because sign-off's database reader is older than the
router's, and the start is now the 1.0 DEF.

Every sign-off group but the bench, coverage, mutants and project groups
was then run on the new layout (``--only``, three runs). Every one
passed.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 153 s
           note: netlist: frozen.except allows 765 changes
           note: logic: frozen.except allows 45 changes
           note: clock_tree: frozen.except allows 90 changes
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  rtl          7 of 7 items passed, 666 s
   PASS  gatesim      24 of 24 items passed, 932 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1220 s

The ``clock_tree`` exceptions are the spare flops and clock gates, whose
clock pins are tied and so are not sinks of the tree. The ``goals`` group
had no figures in these partial runs, since the bench and placement were
left out.

4. Before and after
===================

The figures of release 1.0 (R18) and of the spare layout (this run) are
given in the following table. Slack is at SS for setup and FF for hold.

===========================  ==================  ==================
Figure                       1.0 (R18)           1.1 (R20)
===========================  ==================  ==================
Setup, func, SS              +17.8 ps            +17.8 ps
Setup, func, TT / FF         +145.2 / +198.0 ps  +144.7 / +198.2 ps
Hold, func, FF               +7.8 ps             +7.8 ps
Setup, shift, SS             +607.5 ps           +607.5 ps
Clock skew, clk              22.6 ps             22.7 ps
Port register skew, clk, SS  7.4 ps              7.4 ps
Static drop VDD / VSS        2.58 / 2.50%        2.58 / 2.50%
Power (workload, TT)         103.11 mW           103.11 mW
Leakage (TT)                 1.3864 mW           1.3872 mW
Cells (flow count)           70,125              70,890
Cell area (flow count)       10,484.4 um2        10,581.5 um2
SLVT share                   27.1%               26.8%
Die area                     49,087 um2          49,087 um2
DRC, default draw            0                   0
===========================  ==================  ==================

The spares are 720 cells and 45 tie cells, 97.1 um2 (0.93% of the cell
area), and add 0.8 uW of leakage at TT, since every input is tied low.
They switch nothing.

5. Hold arc of src_valid
========================

In the hand-off views of release 1.0 (R15) the hold arc of ``src_valid``
against ``clk`` reads 2.5 to 6.1 ps above flat timing of the routed
block, while every other arc agrees within 0.7 ps. The cause is the
router's own timing of gate inputs that carry one signal as switching
together, which is on by default (its name is given in ``tools/``). The
timing-model writer applies it where ``src_valid`` reaches several pins of
one gate, and flat timing of the same gates does not. The figures at zero
slew on both pins are given in the following table, in ps. The last column
is the arc written again with that setting off, and nothing else changed.

=======  =====  ===========  =========  ==========  =====================
Corner   Edge   Flat block   View       View-block  View, setting off
=======  =====  ===========  =========  ==========  =====================
SS       rise   115.53       118.15     +2.62       115.53
SS       fall   125.68       131.75     +6.07       125.68
TT       rise   95.20        98.15      +2.95       95.20
TT       fall   103.38       106.76     +3.38       103.38
FF       rise   86.05        88.50      +2.45       86.05
FF       fall   95.74        98.83      +3.09       95.73
=======  =====  ===========  =========  ==========  =====================

In flat timing the worst hold end of ``src_valid`` is ``ram_we_q`` of the
source store at SS and TT, and ``ram_addr_q[7]`` (rise) and
``ram_addr_q[6]`` (fall) at FF. The address register takes
``take ? write_ptr_q : read_addr``, and synthesis built that select from 20
AND-OR gates (AO32, AO221, AO332 and AO21) in which ``take`` reaches one
pin and a signal derived from ``take`` another. At ``u_src_store._0705_``
the falling edge through ``take`` reaches the output at 125.3 ps at SS,
and the edges through the other two pins at 212.7 to 241.0 ps. Flat timing
treats the pins as switching apart, so at SS the setting moves its result
by 0.06 ps at most. The writer counts them as switching together and gives
the address registers 4.6 ps (rise) and 6.1 ps (fall) more hold than flat
timing at SS, which makes them the worst end of the arc. With those 20
gates disabled in the writer's session, the arc equals flat timing at SS.
With the write-enable gate (``_0707_``) disabled instead, the arc stays at
118.15 and 131.75 ps.

The same setting is needed elsewhere, so it must stay on. At
``res_ready`` the two edges reach the output of ``u_res_queue._1119_``
8 ps apart, and flat timing and the view both read 131.13 ps (fall). With
the setting off the view reads 126.34 ps, 4.8 ps on the unsafe side, which
the view check would fail. The ``src_valid`` arc stays on the safe side
within the check's 10 ps. The router's help does not state by which rule
flat timing decides that two pins switch together, so the arrival spacing
above is the likely rule, not a confirmed one.

Ruled out:

- The clock gate of the port register (``u_gate_in_data``). Its enable
  needs 20.6 ps (rise) and 8.7 ps (fall) of hold, far below the arc, and
  the arc's end is a flop D pin. No clock-gating check is in the arc.
- Check type and clocks. The arc is ``hold_rising`` on ``clk``, launched
  and captured on the rising edge, and the setup arcs of ``src_valid``
  agree exactly.
- Driving cell and port slews. The model SDC has no driving cell, and
  both sessions are compared at zero slew. Flat timing gives the same
  figures with an input delay on ``src_valid`` alone as with every input.
- Clock uncertainty. With the hold uncertainty set to 0 the writer gives
  the same arc.
- Parasitics. The writer's session, run again, wrote the SPEF and the
  Liberty byte-equal to the hand-off ones, and flat timing read that SPEF.

The writer was run again under a build folder of its own, from the clone
of R18, by the rule of ``make handoff`` with ``AME_HANDOFF`` pointing
there. The variants read that SPEF and the model SDC in the same way, with one
line added before ``write_timing_model`` (the setting off, or
``set_disable_timing`` on the named cells). Flat timing used the session
of ``scripts/handoff_port_timing.tcl`` (flat view) and listed every hold
end of ``src_valid`` with ``find_timing_paths -rise_from`` and
``-fall_from``. Each session holds one corner, as the hand-off does, so
``read_spef`` needed no ``-corner``.
