..
   ==========================================================================
   r23_release_1_1.rst : R23 to R25, whole runs and release bars of 1.1
   ==========================================================================

==========================================
R23 to R25: release 1.1 signed off
==========================================

1. First whole run (R23)
========================

A clean checkout of commit 0ef3387 ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS="--record --seed 7"``. Its layout was byte-equal in the DEF
to the one of R20 (SHA-256 0e73cadd), and its GDS differed only in the
dates that the stream writes (1,248 bytes). Every sign-off group passed
but one planted fault.

.. code-block:: text

   ERROR faults       13 of 14 items passed, 109 s
           error clock_skew_port_register: the command fails without the fault: make[1]: *** [tools/checks.mk:205: clock-skew] Error 1
   SIGNOFF FAIL ame (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, levels, record

The clock skew check failed on the clean copy, and so did the own checks
``clock-skew``, ``skew-fault`` and ``handoff-check``:

.. code-block:: text

   FAIL  45 clock pins without exactly one clock: spare_c00_00/CLK spare_c01_00/CLK spare_c02_00/CLK spare_c03_00/CLK
   FAIL  constrained            46 findings: {Warning: There are 45 unclocked register/latch pins.} spare_c00_00/CLK ...

Both checks took every register clock pin as a sink. The spare flops'
clock pins are tied low by the specification, section 10.2, so they
have no clock. R20 had run the sign-off groups and the floorplan and spare
checks on the spare layout, but not these two. The clock skew check and
the hand-off SDC check now count a spare's clock pin apart when its net
is its cluster's tie net, and report the count (45). Both still stop on
their planted faults (``make skew-fault``, ``make handoff-faults``), and
the hand-off SDC check still fails on any other unclocked pin.

2. Whole run (R24)
==================

A clean checkout of commit 934d962 ran the same command with the same
draw, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS="--record --seed 7"``, in
46 minutes on eight cores beside other work. Its DEF was again byte-equal
(0e73cadd), and every committed view equalled the rebuilt one byte for
byte. The sign-off command passed every group, and every own check passed
(``make`` returned 0).

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 244 s
   PASS  drc          3 of 3 items passed, 1448 s
   PASS  mutants      2 of 2 items passed, 1482 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       14 of 14 items passed, 87 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ame: 30 passed; not applicable: lock, antenna, levels, record

   45 spare clock pins on their tie nets, left out
   PASS  clk skew 23.3 ps at slow (at most 80.0 ps)
   PASS  clk skew 14.4 ps at fast (at most 80.0 ps)
   PASS  spare reach                11536 registers, farthest 35.81 um (...), 0 beyond 40.0 um
   PASS  6 sessions met, each within 5 ps of sign-off
   every hand-off check stopped on its planted fault: lef lib netlist sdc

The ``lock`` item reads N/A because the locked limits were compared when
they were copied in (R12). The figures are those of R20 and are given in
the following table with release 1.0's.

==========================  ==================  ==================
Figure                      1.0 (R18)           1.1 (R24)
==========================  ==================  ==================
Setup, both modes, SS       +17.8 ps            +17.8 ps
Hold, both modes, FF        +7.8 ps             +7.8 ps
Clock skew clk, SS / FF     23.3 / 14.4 ps      23.3 / 14.4 ps
Static drop VDD / VSS       2.58 / 2.50%        2.58 / 2.50%
Power (workload)            103.11 mW           103.11 mW
Leakage (TT)                1.3864 mW           1.3872 mW
Cell area (sign-off)        10,484 um2          10,582 um2
SLVT share                  27.1%               26.8%
Die area                    49,087 um2          49,087 um2
Spare cells                 none                720 and 45 ties, 97.1 um2
DRC markers, drawn windows  0                   0
==========================  ==================  ==================

Draw 7 of mutants caught 26 of 30 over all modules and 18 of 20 in control
logic, all by the design's own bench. Its survivors and their causes are
listed below. One is a weak test, and the others cannot change a port
under the specification's rules.

- Survivor 4 moves lane 3's lower clip bound of the vector by 512. Every
  earlier case beyond the clip put the CU at ``pos_x`` 30, where both the
  clipped and the unclipped reads clamp to column 0. The case "clip below
  -131072 inside the window" (``tests/cases/vector_extremes.svh``) puts
  the CU at ``pos_x`` 8222, where the clipped reads fall inside the
  window. It passes on the design, fails on the mutant (``cpmv0 got
  (-131072,0) expected (-131072,-1)``), and was added after the release
  (commit 80508d9); on that commit, ``signoff run signoff/ame.toml --only mutants --seed 7`` reads 27 of 30, with survivors 3, 17, 29 and 105 left.
- Survivor 3 lets lane 0's read flag live one cycle into a compute reset.
  The flag only enables a read of the window macros that writes nothing,
  and the reset discards the job, so no port differs.
- Survivor 17 takes every result push regardless of the stall. A push
  happens only while the job that made it is in the block, and the one-job
  rule keeps the stall low then (``no_stall_while_holding``).
- Survivor 29 skips the load of lane 0's width code at the walk's start.
  The code is first read at the end of the first row, which is never the
  first subblock, and by then the mutant has loaded it. No assertion
  states that the width codes agree.
- Survivor 105 holds bit 0 of the register block's hold count at 0. It
  differs only from a power-up state in which a transfer is captured while
  the fabric reset is asserted, which legal AHB-Lite traffic never gives.
  No assertion covers the hold length during reset.

3. Worst paths
==============

The five worst setup paths at SS and hold paths at FF of R24 are given by
``python3 scripts/worst_paths.py build/signoff/ame``. They are R18's, with
the third hold path 0.1 ps better, since the spares add only the tie
nets. The classes are explained in the R18 record, section 3, together
with what would be tried first at a shorter period.

The 5 worst setup paths at SS in functional mode are listed in the following table.

====  ==========================================  ================================================  ==========  ==============================================================================================
Rank  Start                                       End                                               Slack (ps)  Class
====  ==========================================  ================================================  ==========  ==============================================================================================
1     ``g_lane[3].u_lane.u_vfilter.half[10]``     ``g_lane[3].u_lane.u_hadamard.rows[37]``          17.8        vertical filter into the Hadamard rows (difference and row butterfly), a ripple of full adders
2     ``g_lane[3].u_lane.output_row[0]``          ``g_lane[3].u_lane.u_hadamard.coefficients[14]``  20.1        output row sign select into the Hadamard coefficients, a ripple of full adders
3     ``g_lane[1].u_lane.u_hadamard.rows[143]``   ``g_lane[1].u_lane.u_hadamard.coefficients[59]``  20.2        Hadamard column sum into the coefficients, a ripple of full adders
4     ``g_lane[3].u_lane.output_row[0]``          ``g_lane[3].u_lane.u_hadamard.coefficients[28]``  20.3        output row sign select into the Hadamard coefficients, a ripple of full adders
5     ``g_lane[2].u_lane.u_vector.component[0]``  ``g_lane[2].u_lane.u_vector.current_y[21]``       20.5        candidate CPMV select through the gradient adders into the subblock walk
====  ==========================================  ================================================  ==========  ==============================================================================================

The 5 worst hold paths at FF in functional mode are listed in the following table.

====  ==============================================  =====================================================  ==========  ===============================================================
Rank  Start                                           End                                                    Slack (ps)  Class
====  ==============================================  =====================================================  ==========  ===============================================================
1     ``g_lane[1].u_lane.u_read.word_b[51]``          ``g_lane[1].u_lane.u_read.hold_b[43]/SI``              7.8         scan chain hop, QN straight into the next flop's SI
2     ``u_res_queue.head_q[58]``                      ``u_res_queue.head_q[59]/SI``                          9.1         scan chain hop, QN straight into the next flop's SI
3     ``u_ref_load.g_lane[1].data_q[23]``             ``g_lane[1].u_lane.u_read.u_ram_b.u_macro/wd_in[23]``  9.6         reference write data to the window macro's wd_in, hold-buffered
4     ``g_lane[1].u_lane.u_hadamard.source[38]``      ``g_lane[1].u_lane.u_hadamard.source[26]/SI``          9.7         scan chain hop, QN straight into the next flop's SI
5     ``g_lane[1].u_lane.u_vfilter.store_high[163]``  ``g_lane[1].u_lane.u_vfilter.store_low[35]/SI``        9.7         scan chain hop, QN straight into the next flop's SI
====  ==============================================  =====================================================  ==========  ===============================================================

The worst slack of each mode is compared in the following table.

===========  ===============  ==========  ===========
Check        Functional (ps)  Shift (ps)  Shift worse
===========  ===============  ==========  ===========
Setup at SS  17.8             607.5       no
Hold at FF   7.8              7.8         equal
===========  ===============  ==========  ===========

4. Release bars (R25)
=====================

On the same database, ``signoff run signoff/ame.toml --release -j 8
--out build/signoff/release`` passed every release bar in 26 minutes, with
nothing open in ``signoff/pending``.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  frozen       9 of 9 items passed, 273 s
   PASS  drc          3 of 3 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1390 s
           note: survivor 1 (all): rtl/ame_rate.sv:54: u_rate.u_gate_rate.enable stuck at 1
           note: survivor 2 (all): rtl/ame_compare.sv:140: '~stall' stuck at 1, in the logic of u_compare.u_gate_cost.enable
   PASS  faults       14 of 14 items passed, 109 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ame: 31 passed; not applicable: lock, antenna, levels

The release bars use the default draw of mutants and count the design's
bench alone, so they read 28 of 30, as in R19. Survivor 1 is caught by
the gating bench (R14), and survivor 2 is the stall at the cost register,
argued equivalent (R21).

5. Not run
==========

- The gating bench ran on RTL only, and its cell probe on the mutants'
  netlist. It was not run on the routed netlist.
- DRC outside the drawn windows is unchecked (R22).
- The equivalence proof of the stall at the cost register ended undecided
  (R21), and it is not part of the run.
- No metal-only change was made on the spares, so the ECO path of the
  integration notes, section 8, is not exercised.
- The GDS of a rebuild differs from the last one in the dates that the
  stream writes. Its DEF is byte-equal, and the draws of R22 ran on the
  GDS of R20.
