..
   ==========================================================================
   r31_grade_1250.rst : R31 to R33, the 1.25 GHz grade closed
   ==========================================================================

==========================================
R31 to R33: the 1.25 GHz grade, first runs
==========================================

1. Paths of the release 1.2 RTL at 800 ps (R31)
===============================================

R31 (``make GRADE=1250 gds``, the grade's first layout, from a work
tree that d18d19a committed with the pin change of section 2)
synthesized the release 1.2 RTL against the grade's functional
constraints, with the clock at 800 ps and nothing else changed in the
synthesis script, and laid it out in the release 1.2 outline. Synthesis
took 20 s and reported 60,379 cells with 32.5% SLVT. Its own estimate
missed the clock by 1 ps on ``u_res_queue.count_q[0]`` to ``res_valid``,
a port path whose share of the period fell from 422 to 380 ps.

After placement and its repair, the worst setup slack was -34.0 ps with
a TNS of -228.8 ps. Only ten endpoints failed, and all ten started at one
flop, ``g_lane[0].u_lane.u_vfilter.half_delay[70]``, whose first gate
took 68 ps, through the Hadamard row butterfly's ripple of FAx1 adders
into ``u_hadamard.rows``. The next class, the vertical filter's taps into
its tail, had +10.8 ps. The worst paths of R18 section 3.4 were thus no
longer general: one placement of one flop carried the miss, which the
repair behind the clock tree can mend by sizing and buffering alone.

The classes then stood as follows at the same stage of R32, which is R31
with the release 1.2 pins (section 2). The table lists the start and end
registers of every class within 50 ps, with the worst slack and the
number of endpoints within 60 ps.

=====================================================  =====================================  =========  =========
Start                                                  End                                    Worst ps   Endpoints
=====================================================  =====================================  =========  =========
``u_vfilter.taps``                                     ``u_vfilter.tail``                     +26.9      10
``u_hfilter.taps``                                     ``u_hfilter.filtered``                 +29.4      75
``u_vfilter.half``                                     ``u_hadamard.rows``                    +30.5      14
``u_vfilter.taps``                                     ``u_vfilter.head``                     +31.2      19
``upper_half``                                         ``u_vfilter.head``                     +32.0      35
``u_vector.component``                                 ``row_start_x``, ``current_x``         +33.8      70
``u_hadamard.rows``                                    ``u_hadamard.coefficients``            +38.4      7
``res_ready``                                          ``u_res_queue.stall_lane_q``           +42.8      2
``output_row``                                         ``u_hadamard.coefficients``            +47.3      14
=====================================================  =====================================  =========  =========

Every class is a lane's datapath but the one port path, and all lie
within 20 ps of each other, so no single class asks for a structural
fix. The SLVT share is where R18 section 3.4 would have spent it: the
repair raised it from 29.3% at placement to 32.5% behind the tree, on
the filter and Hadamard adders, and kept it under 35% (section 3).

2. The slot (R31, R32)
======================

R31's layout reached GDS with +16.4 ps at the router's detailed route,
but its ``frozen`` check failed against release 1.2's DEF:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 222 s
           fail pins: 551 changes: clk (was M4 0.0 49.824 0.084 49.848, is M4 0.0 42.24 0.084 42.264), ...
           fail pin_order: 528 changes: clk (was left edge after scan_out[0], is left edge after src_data[39]), ...

The outline was given, so the notch pins, which are spaced by formula,
stood where they were. The west and south pins, however, are placed by
the router's pin placer from the connections of the placed netlist, so
they follow each new synthesis. From d18d19a on, the grade's pin
stage (``flow/pins.tcl``, setting ``ame(slot_lef)`` in
``flow/grade_1250.tcl``) copies the layer and shape of every signal pin
from the committed release 1.2 abstract ``views/ame.lef`` and places
nothing else. R32 is that layout; its 736 signal pins equal release
1.2's in layer and shape, and ``frozen`` passed (section 4). R32 was
built from the content of d18d19a.

3. The attempt and two probes of synthesis (R32, R33)
=====================================================

R32 is the first attempt at 800 ps: the release 1.2 RTL, the 1.188 GHz
part's synthesis script and flow settings, the clock at 800 ps, the
outline and pins of release 1.2. It closed, so no second attempt was
made. Its stage reports read as follows.

============  ========  ======  ======  ======================  ======
Stage         Setup ps  Hold    Cells   Area um2                SLVT
============  ========  ======  ======  ======================  ======
placement     +26.9     --      71,309  10,236                  29.3%
clock tree    +12.1     +10.4   70,240  10,521                  32.5%
global route  +8.9      +7.3    71,982  10,702                  29.2%
route         +15.0     +7.3    71,982  10,702                  29.2%
spares        +15.0     +7.3    72,764  10,801                  28.9%
============  ========  ======  ======  ======================  ======

The stage ``eco`` found nothing to mend (``ECO: 0 setup, 0 hold and 0
limit violations``).

Two probes (R33) asked whether synthesis should map the adders
differently. Each took the R31 netlist's flow to global route in a
folder of its own, with the synthesis script changed in a copy outside
the repository and the pins placed as in R31. They are kept as figures,
not as flows.

=============================  ==========  ===========  ============  ===========  ==========
Synthesis                      Cells       Setup, GR    Area um2, GR  SLVT, GR     Decision
=============================  ==========  ===========  ============  ===========  ==========
as the 1.188 GHz part (R31)    60,379      +13.1 ps     10,587        33.0%        kept
higher mapping effort          57,713      +10.5 ps     10,642        36.3%        SLVT over
FAx1 not used                  71,238      +8.6 ps      12,153        8.1%         +15% area
=============================  ==========  ===========  ============  ===========  ==========

A higher mapping effort gave fewer cells but let the repair spend SLVT
past the specification's 35%. Leaving out FAx1 built the adders from
majority and XOR gates: 18% more cells and 15% more area, little SLVT,
and no more slack at global route. The grade therefore keeps the part's
synthesis, with FAx1 adders, and lets the repair place SLVT on the paths
that need it.

4. Sign-off groups on R32
=========================

``signoff run signoff/ame_1250.toml --only
timing,frozen,placement,routing,power,ir,goals`` on R32 passed every
group it ran but ``goals``, whose step figure comes from the bench that
the run left out:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 47 s
   PASS  frozen       4 of 4 items passed, 186 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  power        4 of 4 items passed, 617 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  clocks       16 of 16 items passed, 1156 s
   PASS  sdc          23 of 23 items passed, 1157 s

Setup was +20.4 ps at SS, hold +7.4 ps at FF, drop 2.52%, power 105.8
mW on the workload and the die 49,087 um2. The own checks on R32
(scan shift, four-state reset, skew, floorplan, spares, SLVT, the slot's
abstract and the hand-off checks) passed; the abstract is byte-equal to
release 1.2's, and the bump file written from R32's DEF equals
``signoff/power_sources.toml``. The equivalence tool proved both the
placed and the routed netlist of R32 against the RTL, in 81 and 67 s.
The whole runs of the grade are recorded in ``r35_release_1_3.rst``.

5. Hand-off parasitics
======================

The hand-off check of the grade's netlist failed on R32, where the
release 1.2 views had passed it:

.. code-block:: text

   FAIL  setup at slow in func is -5.22 ps from sign-off

The hand-off netlist and SDC, timed with sign-off's own SS parasitics,
gave sign-off's +20.38 ps exactly, so the SPEF made the difference. The
router's extractor, which wrote the hand-off SPEF, gave the grade's nets
82.4 pF in all against 76.1 pF from sign-off's extraction with the same
rules, with the resistance within 2%. Setting the platform's via
resistances on the cut layers did not move the router's figure. The
views were therefore 5.2 ps pessimistic at SS, past the check's 5 ps.

The grade's SPEF of each corner is now written by the open extractor
(``flow/handoff_spef.tcl``, setting ``ame(handoff_extractor)`` in
``flow/grade_1250.tcl``), which reads the final DEF and takes the
platform's correlated via resistances. The timing views are written from
it as before. The hand-off netlist then timed at +20.38 ps setup at SS
and +7.38 ps hold at FF, sign-off's figures, and every hand-off check
and planted fault of the grade passed. The 1.188 GHz part keeps the
router's extractor, and ``make handoff`` rebuilt its eight committed
views byte-equal.
