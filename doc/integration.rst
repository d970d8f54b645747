..
   ==========================================================================
   integration.rst : Moulins-AME integration notes for the encoder core
   ==========================================================================

==============================
Moulins-AME integration notes
==============================

1. Hand-off
===========

The block is delivered as one hard macro, ``ame``, and the same views
serve each of the four encoder cores. ``make handoff`` writes every view
from the one routed database into ``build/ame/handoff/``. The timing views
and parasitics are written one corner a session, so that no corner takes
another's delays. ASAP7 has one set of extraction rules, so the three SPEF
files agree to rounding. The views are listed in the following table.

==========================  =============================================================
View                        Contents
==========================  =============================================================
``ame.gds``                 routed layout with standard cells and macros merged
``ame.lef``                 abstract with the L outline, pins and obstructions
``ame.v``                   gate netlist after scan stitching and routing
``ame_slow.lib``            timing view at SS, 0.63 V, 100 C
``ame_typical.lib``         timing view at TT
``ame_fast.lib``            timing view at FF
``ame_slow.spef``           extracted parasitics for the SS session
``ame_typical.spef``        extracted parasitics for the TT session
``ame_fast.spef``           extracted parasitics for the FF session
``ame_func.sdc``            functional mode constraints, ``clk`` at 842 ps
``ame_shift.sdc``           scan shift mode constraints, crossings bounded at 842 ps
``ame_1250_func.sdc``       functional mode constraints, ``clk`` at 800 ps (release 1.8)
``ame_1250_shift.sdc``      scan shift mode constraints, crossings bounded at 800 ps (release 1.8)
``ame_scan_chains.txt``     ports, clock, length, flop order and inversion of each chain
``ame_spares.txt``          spare clusters, their centres and tie nets, and each spare cell
==========================  =============================================================

``make views`` copies the abstract, the three timing views, the SDC files,
the scan chain description and the list of spare cells into ``views/``, where they are committed
for readers without the flow. Sign-off holds each committed copy to the one
just built. The GDS, the netlist and the SPEF stay build products. Every
view is written without dates, host names or paths, so a view built again
from the same database is byte-equal (run R15).

The SDC files hold plain values. Each port budget names the register that
lies nearest the mean clock arrival at the slow corner as its reference
pin, and no file is sourced.

2. Outline and pins
===================

The outline of release 1.7 is an L of 267.30 x 178.20 um. Its north-east
corner, from (160.272, 97.74) um to the box's corner, is the notch of
107.028 x 80.46 um that belongs to the reference fetch engine. Releases
1.2 to 1.6 took a slot of 271.35 x 180.90 um with its notch from
(162.432, 99.36) um (section 13 gives what changed). The block has no rows,
grid, wires or obstructions there, so the fetch engine may use the whole
notch up to the block's inner edges. The pins are placed by interface as
listed in the following table, with their counts in the abstract (R15).
Release 1.7 keeps each pin's edge, order, layer and shape and moves it
along its edge in proportion to the smaller outline.

====================================================  ============================  =====  ======
Pins                                                  Edge                          Layer  Count
====================================================  ============================  =====  ======
``job_*``, ``src_*``, AHB-Lite ``h*``, ``clk``,        west edge, x = 0              M4     449
``rst_n``, ``scan_*``
``ref_addr``, 49 bits of ``ref_data``                 notch's west edge             M4     59
``ref_valid``, ``ref_ready``, ``ref_last``,            notch's south edge            M5     82
79 bits of ``ref_data``
``res_*``                                             south edge, y = 0             M5     146
``VDD``, ``VSS``                                      over the whole L              M9     2
====================================================  ============================  =====  ======

The abstract blocks every routing layer from M1 to M9 over both arms of the
L, so the core routes no wire across the block. It reaches the signal pins
at the edges and takes the supply from the 12 VDD and 12 VSS straps of the
block's M9 mesh (13 VSS straps in the slot), which run north and south at a 21.6 um pitch. The notch
carries no obstruction on any layer.

3. Clocks and resets
====================

``clk`` (842 ps, 1.188 GHz, or 800 ps for the 1.25 GHz grade) and
``hclk`` (2.0 ns, 500 MHz) are asynchronous. The insertion delay of each
clock and the capacitance of its pin are given in the following table, in
ps and fF. The earliest and latest arrivals are the timing views'
clock-tree arcs at zero input slew, nominal and counted from an ideal
edge at the pin. The mean is taken over the registers with the OCV
derates, which is where the port budgets count from.

======  =========  ========  ======  ========  =========  ========  ======  ========
Corner  ``clk``                                ``hclk``
------  -------------------------------------  -------------------------------------
\       earliest   mean      latest  pin cap   earliest   mean      latest  pin cap
======  =========  ========  ======  ========  =========  ========  ======  ========
SS      260.2      277.7     300.8   2.58      98.7       106.0     113.4   3.76
TT      191.9      205.7     222.9   2.76      72.2       77.4      83.0    3.94
FF      153.9      165.4     180.1   3.03      57.4       61.6      66.8    4.22
======  =========  ========  ======  ========  =========  ========  ======  ========

The figures are release 1.9's: the arcs and pin capacitances from its
timing views, the means from the hand-off check of the whole run R88,
which equal R87's. With the SDC's BUFx4 driver at the pin, sign-off
measured a mean of 287.8 ps on ``clk`` and 119.1 ps on ``hclk`` at SS
(R87). The core's tree must bring its own interface registers to the
block's mean arrival. The block's port registers lie within 11.1 ps of
that mean on ``clk`` and 4.0 ps on ``hclk`` at every corner (R87),
against sign-off's bar of 5% of the period, which is 42.1 ps on ``clk``
at 842 ps, 40.0 ps at 800 ps, and 100 ps on ``hclk``. The core may therefore add up to 31.0 ps
of skew on ``clk`` at 842 ps (28.9 ps at 800 ps) and 96.0 ps on ``hclk``
at the block's pins, and its own interface paths must absorb whatever it
adds.

The block holds its own two-stage reset synchronizers and takes ``rst_n``
and ``hresetn`` asynchronously, so the timing views carry no arc for
either. The core must deliver each reset free of glitches and hold it for
the minimum length of the interface specification, section 8, with both
clocks running. The minimum lengths and what each reset alone does at the
ports are given in the following table.

===========  ==============================  ================================================================
Reset        Minimum length                  Effect at the ports, from two cycles of its clock after it falls
===========  ==============================  ================================================================
``rst_n``    16 ``clk`` cycles, 13.47 ns     ``ref_ready``, ``src_ready``, ``job_ready`` and ``res_valid`` are
                                             held low until two cycles after it rises. The job in progress,
                                             the waiting descriptor and both queued results are discarded.
                                             The register port keeps working, with STATUS.CLK_RESET set and
                                             the compute-side fields reading 0.
``hresetn``  8 ``hclk`` cycles, 16.0 ns      ``hreadyout`` is high and ``hresp`` OKAY, and the bus is
                                             ignored. CTRL is cleared, so job intake stops after the next
                                             round trip, while jobs in progress finish and give their
                                             results. ILLEGAL_SEEN and CLAMP_SEEN are cleared, and the
                                             counters keep their values.
===========  ==============================  ================================================================

4. Timing budgets
=================

The block meets its port budgets as seen from outside. Each budget counts
from the mean clock arrival at the port registers, in both directions, as
listed in the following table.

=====================================  ========  ==========  ===========
Ports                                  Clock     Input (ps)  Output (ps)
=====================================  ========  ==========  ===========
``ref_*`` (reference load)             ``clk``   295         295
``job_*``, ``src_*`` (job and source)  ``clk``   380         380
``res_*`` (result)                     ``clk``   420         420
AHB-Lite ``h*``                        ``hclk``  1000        1000
=====================================  ========  ==========  ===========

Sign-off held the budgets with a BUFx4 driver at every input and 3 fF of
load on every output (R10). The reference-load pins sit next to the fetch
engine, whose own paths must fit the same 295 ps. In shift mode every port
has 2.5 ns against the 10 ns shift clock.

The timing views count no clock uncertainty. Their setup and hold values
carry the block's 5% OCV derate, while their clock-to-output arcs take the
derate of the level that reads them, as the arcs of any cell do. Read with
a 5% derate, each view gives every port's setup, hold and clock-to-output
at 3 fF within 0.7 ps of the flat routed block at its corner (R15). The
one exception is the hold of ``src_valid``, which the views give 2.5 to
6.1 ps higher than the flat block, on the safe side. ``src_valid`` and a
signal derived from it reach different pins of the 20 AND-OR gates that
select the source store's address. The timing-model writer takes such
pins as switching together, and flat timing, whose edges there arrive 87
to 116 ps apart, does not (R20). With that setting of the writer off,
the arc equals flat timing, but ``res_ready`` then reads 4.8 ps on the
unsafe side, so the setting stays on. The views keep the
arcs of the scan ports and of ``scan_en`` for shift mode. ``scan_en`` has
a setup of 912 ps to ``clk`` at SS (R15), so in functional mode the core
must hold it at 0 by case analysis.

No port path starts or ends at a macro, so the views' port figures do not
rest on the fakeram views. The block's internal slack does, because the
fakeram macros have a typical view only, used at every corner with twice
the derate. The worst slack of the hand-off netlist, timed again with each
corner's SPEF and each mode's SDC, is given in the following table in ps
(R15), beside sign-off's (R10). Both are estimates where a path touches a
macro.

======  ======  ===========  ===========  ==========  ==========
Corner  Mode    Setup (R15)  Setup (R10)  Hold (R15)  Hold (R10)
======  ======  ===========  ===========  ==========  ==========
SS      func    +13.7        +17.8        +25.1       +23.7
SS      shift   +604.0       +607.5       +24.3       +23.7
TT      func    +147.0       +145.2       +15.2       +14.3
TT      shift   +672.4       +674.9       +15.2       +14.3
FF      func    +200.7       +198.0       +8.6        +7.8
FF      shift   +708.6       +710.5       +8.6        +7.8
======  ======  ===========  ===========  ==========  ==========

5. Power
========

The block takes VDD and VSS on its M9 mesh: vertical straps 1.6 um wide,
VDD and VSS 3.2 um apart in pairs on a 21.6 um pitch, over the whole L
and nowhere over the notch. The static drop inside the block is held
within 3% of the 0.7 V supply at the workload's power, in which the
macros count with their Liberty power plus the assumed 5 mW for each
256x128 macro and 3 mW for the 256x64.

The drop is computed with ideal supplies at the following feed points,
which are a requirement on the core's grid. Coordinates are in the
block's frame (origin at its south-west corner, R0), in um.

====  ================================  ===========================  =====
Rail  Bump centres (um)                 Indices                      Bumps
====  ================================  ===========================  =====
VDD   (10.8 + 43.2 i, 12.0 + 43.2 j)    i = 0 to 5 for j = 0 and 1,  20
                                        i = 0 to 3 for j = 2 and 3
VSS   (10.8 + 43.2 i, 33.6 + 43.2 j)    i = 0 to 5 for j = 0 and 1,  20
                                        i = 0 to 3 for j = 2 and 3
====  ================================  ===========================  =====

Each bump is a 16 um pad on M9 that lands on the strap of its rail
nearest its centre and feeds it over the pad's length (five points in the
analysis). The two rails share the bump columns and alternate along them,
half a pitch apart, so the west macro column has bumps of both rails over
it. No bump lies over the notch. In the slot of releases 1.2 to 1.6 a
seventh column (x = 270.0) held two more VSS bumps; release 1.7's box
ends at 267.30 um, so that column is gone.
``signoff/power_sources.toml`` lists every feed point; ``make
power-sources`` writes it from the routed layout.

In the slot of release 1.2 the block's own drop at these points was
2.58% on VDD (18.0 mV) and 2.50% on VSS (17.5 mV) at 103 mW (runs R13 and
R18), both at the clock buffers on the north edge of the west arm, and
the core's grid and bumps had to hold the drop from the supply to these
feed points within the rest of the 3%: 0.42% (2.9 mV) on VDD and 0.50%
(3.5 mV) on VSS. Release 1.7's block drops 2.18% on VDD (15.3 mV, at a
clock buffer in the strip under the notch) and 2.17% on VSS (15.2 mV, at the source
macro) at 96.7 mW (R72), and
the slot's shares of 0.42% and 0.50% stay the core's budget, since the
drops of the two levels add. A core that feeds the block from fewer or farther points
raises the block's share, and needs a new run of the drop with its own
feed points.

6. Test
=======

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Both clocks run
at 100 MHz in shift mode with ``scan_en`` at 1, and every chain shifts on
the rising edge of its clock. The chains are listed in the following
table.

======  =========  ======  =============
Chains  Clock      Flops   Inverted
======  =========  ======  =============
0-14    ``clk``    758     no
15      ``hclk``   166     no
======  =========  ======  =============

The scan flops have only an inverting output, so the flops of a chain hold
the shifted bit and its complement in turn. Every chain has an even
length and no inverter between its flops, so ``scan_out`` gives each bit as
it entered. ``ame_scan_chains.txt`` lists each chain's flops in shift order
with the polarity of each, under the instance names of the netlist (R15).

7. Four instances
=================

The four instances in the encoder cores are the same database, and
nothing in their layout, netlist or views differs. What makes them
distinct is the core's. It wires each instance's 16 chains into its own
scan network, decodes ``hsel`` from its own address map for the 4 KB
register window, and places each instance. The notch and the pins follow
any rotation or mirroring that the core applies.

8. Spare cells and metal-only changes
=====================================

Release 1.1 holds 45 clusters of spare cells, 720 spares and 45 tie
cells, spread over both arms so that every register lies within 40 um
of a cluster's centre. The specification, section 10, gives the mix and
the rules. ``views/ame_spares.txt`` lists each cluster's centre and tie
net, and every free spare with its cell, place and orientation. Every
free spare's inputs are tied low and its output drives no net, so the
spares add leakage and no switching power.

A late change to the function is made on the block's database, never on
the GDS or in the core. The change is designed from the RTL, mapped onto
the spares nearest the registers it touches, and wired by a scripted ECO
that cuts the used inputs from their tie nets, connects them and routes
only the changed nets. The changed database goes through the whole
sign-off again, and ``[frozen]`` compares it with the release it changes,
with the base layers held (cells, places and fill unchanged), so that
only metal and via masks differ. It is delivered as a new GDS with the
same base layers and a new set of views.

8.1 Release 1.2
---------------

Release 1.2 is the first such change. The register port now answers a
write to a read-only register with the two-cycle ERROR response, and
STATUS bit 7 (BUS_ERROR) records every ERROR response (interface
specification, sections 7.1 and 7.2). ``make release-1.1`` builds release
1.1 again from its commit, and the stage ``eco`` (``eco/eco.tcl``) makes
the change on that database with the gates of ``eco/patch.tcl``:

- the legal term of the data phase leaves out writes to ID, JOBS, STEPS,
  BUSY_CYCLES and STALL_CYCLES (five gates, cluster c43);
- the spare flop ``spare_c43_00`` holds BUS_ERROR, clocked by the error
  response's clock gate ``u_regs.u_gate_err``, with its set, clear and
  fabric reset in four gates (clusters c43, c04 and c39);
- bit 7 of the read data takes BUS_ERROR for STATUS (three gates, cluster
  c04);
- ``hwdata[7]``, unread until now, gets its port buffer from spare
  ``spare_c01_12``.

Fourteen spares are used, in four clusters, and 30 nets are routed: 14
new ones, the four clusters' tie nets, and 12 nets of 1.1 that gained or
lost a pin. Every other routed net is held and compared afterwards; none
moved. The used spare flop is left out of the scan chains, since a
metal-only change cannot reorder them, so the chains and their view are
as in release 1.1. BUS_ERROR's flop is therefore set only by functional
clocks in a scan test, which costs its own stuck-at faults and those of
its four-gate next-state cone.

The views change as follows.

==========================  ==========================================================
View                        Release 1.2 against release 1.1
==========================  ==========================================================
GDS                         M2 to M7 and V1 to V6; M1 covers the same area
LEF                         byte-equal: the pins, size and obstructions are the same
Liberty (three corners)     new arcs of ``hwdata[7]``, new delays of ``hresp``,
                            ``hreadyout`` and ``hrdata[7]``
SDC (both modes)            the reference register of the port budgets moves, since
                            the new flop joins the hclk sinks
Netlist                     the used spares connected, 14 new nets
Scan chains                 unchanged
Spares                      the 14 used spares left out
==========================  ==========================================================

The owner takes the new GDS into all four instances: the block's cell is
replaced by the new one under the same name, with the same origin and
orientation, so the top's placement and routing stay as they are. Since
the LEF is unchanged, no top-level floorplan or route changes. The top's
timing runs again with the new Liberty and SDC, and its LVS with the new
netlist. Only the masks listed above are made again; every base layer
of the four instances is that of release 1.1.

9. The 1.25 GHz grade
=====================

Release 1.3 adds a second part of the same block for cores that run
``clk`` at 1.25 GHz (800 ps). It is a new layout of the release 1.2 RTL,
from synthesis on, in the slot of the 1.188 GHz part, so the encoder core
can take either GDS into the same place. ``make GRADE=1250 handoff``
writes its views into ``build/ame_1250/handoff/`` under the same names as
the part's, and ``make GRADE=1250 views`` copies them into the committed
``views/1250/``. This section describes release 1.3's grade; from
release 1.8 the grade and the part are one layout (section 14), and
release 1.3's views stand in its commit, 997ada4. The two parts of
release 1.3 compare as in the following table.

==========================  ===========================================  ===========================================
Item                        1.188 GHz part (release 1.2)                 1.25 GHz grade
==========================  ===========================================  ===========================================
``clk``                     842 ps                                       800 ps
``hclk``, shift clock       2.0 ns, 10 ns                                same
Port budgets                295, 380, 420 and 1000 ps                    same in ps, so the block's own share of
                                                                         each ``clk`` port path is 42 ps shorter
Function, cycle counts      release 1.2 RTL                              same RTL
Outline, pins, pin order    271.35 x 180.90 um L, pins of section 2      same; ``ame.lef`` is byte-equal
Grid and feed points        M5/M6 straps at 5.4 um, M8/M9 mesh,          same grid and the same feed points
                            bumps of section 5
Macros                      nine, places of section 2                    same places
Cells, wires, clock tree    release 1.1's, with 14 spares in use         its own; no spare in use
Scan chains                 16; chain 15 has 166 flops, BUS_ERROR's      16; chain 15 has 167 flops with the
                            flop outside it                              BUS_ERROR flop, so ``scan_out[15]``
                                                                         gives each bit inverted
Timing views, SDC           ``views/``                                   ``views/1250/``, with ``clk`` at 800 ps
Power on the workload       103.1 mW                                     105.8 mW, an estimate
==========================  ===========================================  ===========================================

The abstract is byte-equal to release 1.2's, so a core's floorplan,
pin access and top-level routes serve both parts unchanged. The owner
chooses the part by the core's ``clk`` period: a core at 842 ps may take
either, and one at 800 ps only the grade. To take a part, the core
reads that part's GDS, netlist, Liberty, SPEF and SDC; the top's timing,
LVS and scan patterns run again with them. Scan patterns are not shared
between the parts: the chains of the grade hold other flops in another
order, and chain 15 inverts. The grade's own drop from the feed points of
section 5 is 2.52% on VDD and 2.39% on VSS at 105.8 mW, below the part's,
so the core's share of the 3% that section 5 gives serves both parts.
The grade's port registers sit within 17.7 ps of the mean ``clk``
arrival at SS, so its port budgets hold as the part's do.

The grade's spares stand in 46 clusters of its own layout and are all
free. A metal-only change of the grade is made on its own database, as
section 8 describes for the part.

10. Release 1.4
===============

Release 1.4 is a new layout of the 1.188 GHz part that takes less power
on the workload, in the same slot. For the core's owner:

- The abstract (``views/ame.lef``) is byte-equal to release 1.2's: the
  outline, pin shapes, pin layers and pin order are unchanged, so the
  core's floorplan, pin access and top-level routes serve it as they are.
  The grid, the M9 mesh and the feed points of section 5 are unchanged.
- The GDS, the gate netlist, the Liberty views, the SPEF at SS, TT and
  FF, the scan chain description and the spare list are new
  (``make handoff``, committed copies in ``views/``). The SDC of both
  modes keeps release 1.2's constraints. The SPEF comes from the open
  extractor, as the grade's, whose timing equals sign-off's; release
  1.2's came from the router's extractor.
- Function, cycle counts, the register map, the ports and the clocks are
  unchanged; the RTL changed only in when its registers are clocked
  (specification, section 5).
- Power on the workload: 99.15 mW in all, of which 25.83 mW logic
  against release 1.2's 103.1 and 29.78 mW (R45). The macros count with
  their Liberty power plus the assumed 5 and 3 mW. The block's own drop
  from the feed points of section 5 is 2.24% on VDD and 2.24% on VSS
  (15.7 mV each), under release 1.2's 2.58 and 2.50%, so the core's share
  of the 3% that section 5 gives still serves.
- Scan: 16 chains as before, in new orders; chain 15 now holds 167 flops,
  the BUS_ERROR flop among them, and with chain 14 shifts each bit out
  inverted (``views/ame_scan_chains.txt``). Scan patterns of release 1.2
  do not serve release 1.4: the top's patterns are generated again from
  the new netlist and chain description.
- Spares: 784 spares and 49 tie cells in 49 clusters of release 1.4's
  own layout, all free
  (``views/ame_spares.txt``); a metal-only change is made on release
  1.4's database as section 8 describes.
- The top's timing, LVS and scan runs are repeated with the new views;
  the four instances of section 7 take the same GDS.

11. Two-lane derivative
=======================

Release 1.5 adds a derivative of the block with two candidate lanes in
place of four, the level ``ame_2lane`` (specification, section 13), for
a core that needs half the part's throughput. Its function, register
map, job interface, port names, clocks (``clk`` 842 ps, ``hclk``
2.0 ns), resets, modes, corners and port budgets are those of the
1.188 GHz part, so the clocks and resets of section 3 and the port
budgets of section 4 hold for it. Its insertion delays are those of its
own clock tree, given by the clock-tree arcs of its own timing views,
and the figures of section 3 are the part's. The outline, layout and
views are its own, so the derivative does not fit the part's slot. The
two compare as in the following table.

===============================  ===============================  ===============================
Item                             1.188 GHz part (release 1.4)     Two-lane derivative
===============================  ===============================  ===============================
Level, ``LANES``                 ``ame``, 4                       ``ame_2lane``, 2
ID register                      0x414D4514                       0x414D4512
16x16 step                       166 cycles                       310 cycles
``clk`` cycles per luma sample   2                                4
Outline                          271.35 x 180.90 um L             205.74 x 137.16 um L
Macros                           nine                             five
Synthesized cells                64,418 (R51)                     36,173 (R51)
Power on the workload            99.15 mW (R45)                   54.88 mW (R57)
Scan chains                      16 (section 10)                  16, in an order of its own
Spares                           784 in 49 clusters               448 in 28 clusters
Committed views                  ``views/``                       ``views/2lane/``
===============================  ===============================  ===============================

11.1 Outline and pins
---------------------

The outline is an L in a box of 205.74 x 137.16 um (28,219 um2), whose
own area is 23,088.6 um2. Its north-east corner, from (123.12, 75.06) um
to the box's corner, is the notch of 82.62 x 62.10 um that belongs to
the reference fetch engine, as in the part. The abstract blocks M1 to M9
over both arms of the L and nothing over the notch. The pins keep the
part's interfaces, edges and layers, and are listed in the following
table with their extents in ``views/2lane/ame.lef``.

==================================  ==========================  =====  =====
Pins                                Edge and extent (um)        Layer  Count
==================================  ==========================  =====  =====
``job_*``, ``src_*``, AHB-Lite      west, x = 0, y 4.0 to       M4     449
``h*``, ``clk``, ``rst_n``,         133.0
``scan_*``
``ref_addr``, 49 bits of            notch's west, x = 123.12,   M4     59
``ref_data``                        y 79.4 to 130.6
``ref_valid``, ``ref_ready``,       notch's south, y = 75.06,   M5     82
``ref_last``, 79 bits of            x 127.7 to 199.1
``ref_data``
``res_*``                           south, y = 0, x 145.9 to    M5     146
                                    159.9, east of the source
                                    macro
``VDD``, ``VSS``                    over the whole L            M9     2
==================================  ==========================  =====  =====

The supply pins are the 9 VDD and 10 VSS straps of the derivative's M9
mesh, on the part's 21.6 um pitch.

11.2 Throughput
---------------

Two lanes evaluate a step's four candidates in two passes, so a 16x16
step takes 310 cycles against the part's 166 (the design bench's
``workload`` test gives FIGURE step_cycles 310 and FIGURE lanes 2). At
1.188 GHz the derivative serves half the part's pixel rate, a stream of
up to 297 MHz pixel clock, with a budget of four ``clk`` cycles per luma
sample. The register map and the job interface are unchanged, and
software reads the lane count from the low hexadecimal digit of ID.

11.3 Timing and power
---------------------

The figures of the derivative come from its whole sign-off run on the
release commit (R57), whose layout equals the first one (R53). It holds
36,173 synthesized cells and 43,919 placed, the spares among them. It met setup by +24.1 ps and hold
by +8.1 ps, with 19.8 ps of clock skew. Its power on the workload is
given in the following table. The macros count with their Liberty power
plus the assumed 5 and 3 mW, as for the part.

======================================================  ========
Part of the power                                       mW
======================================================  ========
Macros, Liberty power                                   16.83
Macros, assumed 5 mW per 256x128 and 3 mW for 256x64    23.00
Macros in all                                           39.83
Logic                                                   15.05
Total                                                   54.88
======================================================  ========

The drop is computed at feed points of its own, 13 VDD and 11 VSS bumps
of the kind and pitch of section 5, which are a requirement on the
core's grid. ``signoff/power_sources_2lane.toml`` lists them, and ``make
LEVEL=ame_2lane power-sources`` writes it from the routed layout. At these points the block's own drop is 2.35% on its
worst rail, so the core's grid must hold its drop to them within the
remaining 0.65% of the 3%.

11.4 Cell name
--------------

Both parts' views name the cell ``ame``, and the GDS top cell is
``ame`` in both, so one library cannot hold both parts under that name.
A top that uses both parts, or a library that holds both, renames one of
them on import, in its netlist cell, Liberty cell and LEF macro
together, or keeps each part in a library of its own. A merge of both
GDS files must then give the renamed part's top cell the same new name.

11.5 Test
---------

The derivative has 16 scan chains with the ports, clocks and shift mode
of section 6, chain 15 holding the ``hclk`` flops. The flops stand in an
order of the derivative's own, listed in
``views/2lane/ame_scan_chains.txt`` and summarized in the following
table.

=================  =========  ======  ========
Chains             Clock      Flops   Inverted
=================  =========  ======  ========
4, 9, 14           ``clk``    448     no
0-14, the others   ``clk``    447     yes
15                 ``hclk``   167     yes
=================  =========  ======  ========

The scan flops have only an inverting output (section 6), so a chain of
odd length gives each bit inverted at its ``scan_out``.

Scan patterns of the part do not serve the derivative. The top
generates the derivative's own from its netlist and chain description.

11.6 Views
----------

``make LEVEL=ame_2lane handoff`` writes the derivative's views into
``build/ame_2lane/handoff/`` under the part's file names (section 1).
``make LEVEL=ame_2lane views`` copies the abstract ``ame.lef``, the
Liberty views ``ame_slow.lib``, ``ame_typical.lib`` and
``ame_fast.lib``, ``ame_func.sdc``, ``ame_shift.sdc``,
``ame_scan_chains.txt`` and ``ame_spares.txt`` into the committed
``views/2lane/``, and the derivative's sign-off holds each copy to the
one just built. The GDS, the gate netlist and the SPEF at SS, TT and FF
stay build products, as the part's do. The committed views were written
from the first layout, which the release commit rebuilds byte-equal (R57).

11.7 Spares
-----------

The layout holds 448 spares and 28 tie cells in 28 clusters of its
own, all free (``views/2lane/ame_spares.txt``). The farthest register
lies 31.8 um from a cluster's centre, within the 40 um that section 8
gives. A metal-only change of the derivative is made on its own
database, as section 8 describes for the part.

12. Release 1.6
===============

Release 1.6 is a new layout of the 1.188 GHz part with less cell area,
in the same slot and with the same RTL as release 1.4. For the core's
owner:

- Outline and pins: the abstract (``views/ame.lef``) is byte-equal to
  release 1.2's and 1.4's, so the core's floorplan, pin access, grid,
  M9 mesh and feed points of section 5 serve it as they are.
- Area: 11,042.1 um2 of standard cells against release 1.4's 11,634.7
  um2 (5.1% less, R65). The target of 10,470 um2 was missed; the
  release note gives the cause.
- Power on the workload: 98.36 mW in all, of which 25.05 mW logic,
  against release 1.4's 99.15 and 25.83 mW (R65). The block's own drop
  from the feed points of section 5 is 2.32% on VDD and 2.22% on VSS,
  so the core's share of the 3% that section 5 gives still serves.
- Timing: the port budgets and constraints of both modes are unchanged.
  The Liberty views, the SDC, the gate netlist and the SPEF are new
  (``make handoff``, committed copies in ``views/``); the SDC names
  other reference registers for the register port's budgets.
- Scan: 16 chains as before, in new orders. Inside each region of the
  die the flops of one clock gate now follow each other. Chains 0 to 14
  hold 762 or 763 flops on ``clk`` and chain 15 the 167 flops on
  ``hclk``; chains 7, 14 and 15 shift out inverted
  (``views/ame_scan_chains.txt``). Patterns of release 1.4 do not serve
  release 1.6: the top's patterns are generated again from the new
  netlist and chain description.
- Spares: 736 spares and 46 tie cells in 46 clusters of release 1.6's
  own layout, all free (``views/ame_spares.txt``).
- The top's timing, LVS and scan runs are repeated with the new views;
  the four instances of section 7 take the same GDS.

13. Release 1.7
===============

Release 1.7 changes four units of the 1.188 GHz part for area and lays
it out from synthesis on in a smaller outline. Ports, function,
descriptor and result packing and the register map are unchanged. For
the core's owner:

- Outline and pins: an L of 267.30 x 178.20 um with its notch from
  (160.272, 97.74) um, against the slot of 271.35 x 180.90 um that
  releases 1.2 to 1.6 took (section 2). Every pin keeps its edge, order,
  layer and shape and moves along its edge in proportion, so the core's
  floorplan, the pin access and the reference fetch engine's notch are
  placed again from the new abstract (``views/ame.lef``).
- Power grid: the M9 mesh keeps its pitch and offsets; the box now ends
  before the slot's seventh bump column, so the core feeds VSS at 20
  bumps and VDD at 20 (section 5). At those points the block's own drop
  is 2.18% on VDD and 2.17% on VSS (R72).
- Area: 9,573.1 um2 of standard cells, 13.3% under release 1.6's
  11,042.1 um2 and 17.7% under release 1.4's 11,634.7 um2 (R72).
- Power on the workload: 96.74 mW in all, of which 23.42 mW logic and
  73.32 mW the macros, against release 1.6's 98.37, 25.05 and 73.31 mW
  (R72).
- Stall behaviour: no port behaves differently. Inside the block a
  window macro now reads the address of its last read again in each
  stalled cycle that follows a read, in place of a hold register. The
  block holds one job at a time and the result queue fills only after
  the job's last cost, so the workload has no such cycle and the macros'
  power is unchanged.
- Timing: the port budgets and constraints of both modes are unchanged.
  The Liberty views, the SDC, the gate netlist and the SPEF are new.
- Scan: 16 chains, in new orders, with fewer flops. Chains 0 to 14 hold
  648 or 649 flops on ``clk`` and chain 15 the 167 flops on ``hclk``;
  chains 4, 9, 14 and 15 shift out inverted (``views/ame_scan_chains.txt``).
  The top's patterns are generated again from the new netlist.
- Spares: 624 spares and 39 tie cells in 39 clusters of release 1.7's own
  layout, all free (``views/ame_spares.txt``).
- The top's timing, LVS, drop and scan runs are repeated with the new
  views; the four instances of section 7 take the same GDS.

14. Release 1.8
===============

Release 1.8 closes one layout of release 1.7's RTL at the grade's 800 ps
and signs it off twice: as the 1.25 GHz grade at 800 ps and as the
1.188 GHz part at 842 ps. Ports, function, descriptor and result
packing and the register map are unchanged. For the core's owner:

- One GDS, one cell ``ame``, one abstract, one netlist, one set of
  Liberty views and SPEF at SS, TT and FF, one scan chain list and one
  spare list serve both frequencies. Only the SDC differs:
  ``views/ame_func.sdc`` and ``views/ame_shift.sdc`` give ``clk`` at
  842 ps, ``views/ame_1250_func.sdc`` and ``views/ame_1250_shift.sdc`` at
  800 ps. The core reads the pair of its own ``clk`` period; the Liberty
  views carry the block's arcs, which do not depend on the period.
  ``views/1250/`` of release 1.3, whose cell was also named ``ame`` with
  another outline and other pins, is gone from the tree; release 1.3's
  views stay in its commit, 997ada4.
- Outline and pins: release 1.7's, 267.30 x 178.20 um with the notch from
  (160.272, 97.74) um; ``views/ame.lef`` is byte-equal to release 1.7's.
  Against release 1.3's grade, which took release 1.2's slot (271.35 x
  180.90 um, section 9), a core at 800 ps places the block again from
  this abstract, as a core at 842 ps did for release 1.7 (section 13);
  every pin keeps release 1.2's edge, order, layer and shape.
- Power grid and feed points: unchanged from release 1.7 (section 5,
  20 bumps a rail); ``signoff/power_sources.toml`` written from the new
  layout equals release 1.7's.
- Area: 9,796.5 um2 of standard cells, against release 1.7's 9,573.1 and
  release 1.3's grade's 10,800.9 um2.
- Power on the workload: at 842 ps, 97.08 mW in all, of which 23.73 mW
  logic (release 1.7: 96.74 and 23.42); at 800 ps, 98.42 mW (release
  1.3's grade: 105.78).
- Timing: setup +52.0 ps at 842 ps and +10.0 ps at 800 ps, hold +5.6 ps
  (the runs of release 1.8's record). The port budgets in ps are those
  of section 4 at both frequencies, so the block's share of each ``clk``
  port path is 42 ps shorter at 800 ps.
- Scan: 16 chains, in new orders: chains 0 to 14 hold 648 or 649 flops on
  ``clk`` and chain 15 the 167 flops on ``hclk``; chains 4, 9, 14 and 15
  shift out inverted (``views/ame_scan_chains.txt``). One set of patterns,
  generated from the new netlist, serves both frequencies; patterns of
  release 1.7 or release 1.3 do not.
- Spares: 640 spares and 40 tie cells in 40 clusters of the new layout,
  all free (``views/ame_spares.txt``). A metal-only change made on this
  database serves both frequencies and is signed off in both
  configurations.
- The top's timing, LVS, drop and scan runs are repeated with the new
  views; the four instances of section 7 take the same GDS.

15. Release 1.9
===============

Release 1.9 repairs the register block's crossing and lays the part and
the grade (one layout, as in section 14) and the two-lane derivative out
again with it. Ports, function, descriptor and result packing and the
register map are unchanged. For the core's owner:

- Register port: a CTRL value written during a compute reset, or just
  before it, is the one that the compute domain takes after the reset,
  with the first round trip after it. An error event of a result given
  before a compute reset is still reported, exactly once. A round trip
  takes at most 16 ns, so a CTRL write takes effect and a sticky bit is
  set within 32 ns (interface specification, sections 7.3 and 8.1).
- Outline and pins: unchanged. ``views/ame.lef`` is byte-equal to
  release 1.8's, and ``views/2lane/ame.lef`` to release 1.5's.
- Timing views, SDC, scan chains and spares are new for each layout.
  The insertion delays of section 3 are release 1.9's; ``clk`` arrives
  about 25 ps later than in release 1.8, and the port budgets count from
  the block's own mean arrival as before.
- Scan: 9,894 flops in 16 chains, in new orders. Chains 0 to 14 hold 648
  or 649 flops on ``clk`` and chain 15 the 168 flops on ``hclk``; chains
  2, 4, 7, 9, 12 and 14 shift out inverted (``views/ame_scan_chains.txt``).
  One set of patterns, generated from the new netlist, serves both
  frequencies; earlier patterns do not.
- Spares: a new set in the new layout (``views/ame_spares.txt``); a
  metal-only change made on release 1.8's database does not apply.
- The derivative's scan chains and spares are likewise new
  (``views/2lane/``).
- The top's timing, LVS, drop and scan runs are repeated with the new
  views; the four instances of section 7 take the same GDS.
